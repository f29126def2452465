name,figure,value
siljan_txs,bench_alarm_clear_cycles,3
siljan_txs,bench_cycles,24454
siljan_txs,bench_enqueue_grant_latency_cycles,16
siljan_txs,bench_enqueue_wait_max_cycles,1
siljan_txs,bench_grant_latency_cycles,8
siljan_txs,bench_grant_rate_pct,100
siljan_txs,bench_mixed_enqueue_rate_pct,5
siljan_txs,bench_one_link_grant_rate_pct,100
siljan_txs,bench_one_link_random_ready_use_pct,100
siljan_txs,bench_refill_interval_cycles,2048
siljan_txs,bench_refill_interval_idle_lane_cycles,2048
siljan_txs,bench_single_burst_enqueue_rate_pct,27.6
siljan_txs,bench_single_burst_grant_rate_pct,100
siljan_txs,cell_area_um2,8005.18
siljan_txs,core_area_um2,31782.5
siljan_txs,die_area_um2,31788.9
siljan_txs,excepted_endpoints,1480
siljan_txs,exceptions,16
siljan_txs,hold_slack_ns,0.012818
siljan_txs,max_delays_ns,11.2195
siljan_txs,period_ns,1.2195
siljan_txs,power_mw,104.519
siljan_txs,setup_slack_ns,0.090138
siljan_txs,synth_cells,50128
siljan_txs,timed_endpoints,38200
siljan_txs,wire_length_um,531245
