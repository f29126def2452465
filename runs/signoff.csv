name,figure,value
siljan_txs-revb,bench_alarm_clear_cycles,3
siljan_txs-revb,bench_credit_grant_latency_cycles,8
siljan_txs-revb,bench_cycles,24454
siljan_txs-revb,bench_enqueue_grant_latency_cycles,16
siljan_txs-revb,bench_enqueue_wait_max_cycles,1
siljan_txs-revb,bench_grant_latency_cycles,8
siljan_txs-revb,bench_grant_rate_pct,100
siljan_txs-revb,bench_mixed_enqueue_rate_pct,5
siljan_txs-revb,bench_one_link_grant_rate_pct,100
siljan_txs-revb,bench_one_link_random_ready_use_pct,100
siljan_txs-revb,bench_refill_grant_latency_cycles,7
siljan_txs-revb,bench_refill_interval_cycles,2048
siljan_txs-revb,bench_refill_interval_idle_lane_cycles,2048
siljan_txs-revb,bench_refill_slot_grant_latency_cycles,10
siljan_txs-revb,bench_single_burst_enqueue_rate_pct,27.6
siljan_txs-revb,bench_single_burst_grant_rate_pct,100
siljan_txs-revb,bench_write_grant_latency_cycles,6
siljan_txs-revb,cell_area_um2,7893.01
siljan_txs-revb,core_area_um2,31782.5
siljan_txs-revb,die_area_um2,31788.9
siljan_txs-revb,excepted_endpoints,1480
siljan_txs-revb,exceptions,16
siljan_txs-revb,hold_slack_ns,0.010633
siljan_txs-revb,max_delays_ns,11.2195
siljan_txs-revb,period_ns,1.2195
siljan_txs-revb,power_mw,104.242
siljan_txs-revb,setup_slack_ns,0.08945
siljan_txs-revb,synth_cells,49778
siljan_txs-revb,timed_endpoints,38200
siljan_txs-revb,wire_length_um,537423
siljan_txs-revb-eco850,bench_alarm_clear_cycles,3
siljan_txs-revb-eco850,bench_credit_grant_latency_cycles,8
siljan_txs-revb-eco850,bench_cycles,24790
siljan_txs-revb-eco850,bench_enqueue_grant_latency_cycles,16
siljan_txs-revb-eco850,bench_enqueue_wait_max_cycles,3
siljan_txs-revb-eco850,bench_grant_latency_cycles,8
siljan_txs-revb-eco850,bench_grant_rate_pct,100
siljan_txs-revb-eco850,bench_mixed_enqueue_rate_pct,5.5
siljan_txs-revb-eco850,bench_one_link_grant_rate_pct,100
siljan_txs-revb-eco850,bench_one_link_random_ready_use_pct,100
siljan_txs-revb-eco850,bench_refill_grant_latency_cycles,7
siljan_txs-revb-eco850,bench_refill_interval_cycles,2048
siljan_txs-revb-eco850,bench_refill_interval_idle_lane_cycles,2048
siljan_txs-revb-eco850,bench_refill_slot_grant_latency_cycles,10
siljan_txs-revb-eco850,bench_single_burst_enqueue_rate_pct,27.6
siljan_txs-revb-eco850,bench_single_burst_grant_rate_pct,100
siljan_txs-revb-eco850,bench_write_grant_latency_cycles,6
siljan_txs-revb-eco850,cell_area_um2,7893.01
siljan_txs-revb-eco850,core_area_um2,31782.5
siljan_txs-revb-eco850,die_area_um2,31788.9
siljan_txs-revb-eco850,excepted_endpoints,1480
siljan_txs-revb-eco850,exceptions,16
siljan_txs-revb-eco850,hold_slack_ns,0.009568
siljan_txs-revb-eco850,max_delays_ns,11.1765
siljan_txs-revb-eco850,period_ns,1.1765
siljan_txs-revb-eco850,power_mw,105.695
siljan_txs-revb-eco850,setup_slack_ns,0.055355
siljan_txs-revb-eco850,synth_cells,49778
siljan_txs-revb-eco850,timed_endpoints,38200
siljan_txs-revb-eco850,wire_length_um,537423
siljan_txs-revb-eco900,bench_alarm_clear_cycles,3
siljan_txs-revb-eco900,bench_credit_grant_latency_cycles,8
siljan_txs-revb-eco900,bench_cycles,24912
siljan_txs-revb-eco900,bench_enqueue_grant_latency_cycles,16
siljan_txs-revb-eco900,bench_enqueue_wait_max_cycles,3
siljan_txs-revb-eco900,bench_grant_latency_cycles,8
siljan_txs-revb-eco900,bench_grant_rate_pct,100
siljan_txs-revb-eco900,bench_mixed_enqueue_rate_pct,4.7
siljan_txs-revb-eco900,bench_one_link_grant_rate_pct,100
siljan_txs-revb-eco900,bench_one_link_random_ready_use_pct,99.8
siljan_txs-revb-eco900,bench_refill_grant_latency_cycles,7
siljan_txs-revb-eco900,bench_refill_interval_cycles,2048
siljan_txs-revb-eco900,bench_refill_interval_idle_lane_cycles,2048
siljan_txs-revb-eco900,bench_refill_slot_grant_latency_cycles,10
siljan_txs-revb-eco900,bench_single_burst_enqueue_rate_pct,27.6
siljan_txs-revb-eco900,bench_single_burst_grant_rate_pct,100
siljan_txs-revb-eco900,bench_write_grant_latency_cycles,6
siljan_txs-revb-eco900,cell_area_um2,7893.01
siljan_txs-revb-eco900,core_area_um2,31782.5
siljan_txs-revb-eco900,die_area_um2,31788.9
siljan_txs-revb-eco900,excepted_endpoints,1480
siljan_txs-revb-eco900,exceptions,16
siljan_txs-revb-eco900,hold_slack_ns,0.010633
siljan_txs-revb-eco900,max_delays_ns,11.1111
siljan_txs-revb-eco900,period_ns,1.1111
siljan_txs-revb-eco900,power_mw,107.929
siljan_txs-revb-eco900,setup_slack_ns,0.006146
siljan_txs-revb-eco900,synth_cells,49778
siljan_txs-revb-eco900,timed_endpoints,38200
siljan_txs-revb-eco900,wire_length_um,537423
siljan_txs_compact,bench_alarm_clear_cycles,3
siljan_txs_compact,bench_credit_grant_latency_cycles,8
siljan_txs_compact,bench_cycles,24454
siljan_txs_compact,bench_enqueue_grant_latency_cycles,16
siljan_txs_compact,bench_enqueue_wait_max_cycles,1
siljan_txs_compact,bench_grant_latency_cycles,8
siljan_txs_compact,bench_grant_rate_pct,100
siljan_txs_compact,bench_mixed_enqueue_rate_pct,5
siljan_txs_compact,bench_one_link_grant_rate_pct,100
siljan_txs_compact,bench_one_link_random_ready_use_pct,100
siljan_txs_compact,bench_refill_grant_latency_cycles,7
siljan_txs_compact,bench_refill_interval_cycles,2048
siljan_txs_compact,bench_refill_interval_idle_lane_cycles,2048
siljan_txs_compact,bench_refill_slot_grant_latency_cycles,10
siljan_txs_compact,bench_single_burst_enqueue_rate_pct,27.6
siljan_txs_compact,bench_single_burst_grant_rate_pct,100
siljan_txs_compact,bench_write_grant_latency_cycles,6
siljan_txs_compact,cell_area_um2,7758.16
siljan_txs_compact,core_area_um2,26873.9
siljan_txs_compact,die_area_um2,26873.9
siljan_txs_compact,excepted_endpoints,1480
siljan_txs_compact,exceptions,16
siljan_txs_compact,hold_slack_ns,0.009687
siljan_txs_compact,max_delays_ns,11.2195
siljan_txs_compact,period_ns,1.2195
siljan_txs_compact,power_mw,104.464
siljan_txs_compact,setup_slack_ns,0.095003
siljan_txs_compact,synth_cells,49778
siljan_txs_compact,timed_endpoints,38200
siljan_txs_compact,wire_length_um,513023
siljan_txs_compact-850,bench_alarm_clear_cycles,3
siljan_txs_compact-850,bench_credit_grant_latency_cycles,8
siljan_txs_compact-850,bench_cycles,24790
siljan_txs_compact-850,bench_enqueue_grant_latency_cycles,16
siljan_txs_compact-850,bench_enqueue_wait_max_cycles,3
siljan_txs_compact-850,bench_grant_latency_cycles,8
siljan_txs_compact-850,bench_grant_rate_pct,100
siljan_txs_compact-850,bench_mixed_enqueue_rate_pct,5.5
siljan_txs_compact-850,bench_one_link_grant_rate_pct,100
siljan_txs_compact-850,bench_one_link_random_ready_use_pct,100
siljan_txs_compact-850,bench_refill_grant_latency_cycles,7
siljan_txs_compact-850,bench_refill_interval_cycles,2048
siljan_txs_compact-850,bench_refill_interval_idle_lane_cycles,2048
siljan_txs_compact-850,bench_refill_slot_grant_latency_cycles,10
siljan_txs_compact-850,bench_single_burst_enqueue_rate_pct,27.6
siljan_txs_compact-850,bench_single_burst_grant_rate_pct,100
siljan_txs_compact-850,bench_write_grant_latency_cycles,6
siljan_txs_compact-850,cell_area_um2,7758.16
siljan_txs_compact-850,core_area_um2,26873.9
siljan_txs_compact-850,die_area_um2,26873.9
siljan_txs_compact-850,excepted_endpoints,1480
siljan_txs_compact-850,exceptions,16
siljan_txs_compact-850,hold_slack_ns,0.009687
siljan_txs_compact-850,max_delays_ns,11.1765
siljan_txs_compact-850,period_ns,1.1765
siljan_txs_compact-850,power_mw,105.917
siljan_txs_compact-850,setup_slack_ns,0.054961
siljan_txs_compact-850,synth_cells,49778
siljan_txs_compact-850,timed_endpoints,38200
siljan_txs_compact-850,wire_length_um,513023
