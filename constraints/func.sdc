# Siljan-TXS functional mode (times in ps, capacitance in fF)

# The flow repairs at the faster revision's period, and sign-off reads 1219.5 ps.
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
} else {
  set clk_period 1219.5
}
set pclk_period 10000.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode holds the test controls low: no shift, and the reset synchronizers are in the path.
# The flow leaves scan_en free (SCAN_EN_FREE), so that repair also sees the shift paths' hold.
if {![info exists ::env(SCAN_EN_FREE)]} {
  # no shift in functional mode
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they carry 10% each way.
set fakeram_cells [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -early 0.90 $fakeram_cells
set_timing_derate -cell_delay -late 1.10 $fakeram_cells

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# enqueue, 45% of the core period
set enq_delay [expr {0.45 * $clk_period}]
set_input_delay {*}$core_side -max $enq_delay [get_ports {enq_valid enq_data[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {enq_valid enq_data[*]}]
set_output_delay {*}$core_side -max $enq_delay [get_ports enq_ready]
set_output_delay {*}$core_side -min 0 [get_ports enq_ready]

# events, 40%
set evt_delay [expr {0.40 * $clk_period}]
set_input_delay {*}$core_side -max $evt_delay [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core_side -max $evt_delay [get_ports evt_ready]
set_output_delay {*}$core_side -min 0 [get_ports evt_ready]

# credit returns, 55%
set crd_delay [expr {0.55 * $clk_period}]
set_input_delay {*}$core_side -max $crd_delay [get_ports {crd_return[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {crd_return[*]}]

# grants, 50%
set gnt_delay [expr {0.50 * $clk_period}]
set_input_delay {*}$core_side -max $gnt_delay [get_ports {gnt_ready[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {gnt_ready[*]}]
set_output_delay {*}$core_side -max $gnt_delay [get_ports {gnt_valid[*] gnt_data[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {gnt_valid[*] gnt_data[*]}]

# APB, 40% of the pclk period
set apb_delay [expr {0.40 * $pclk_period}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max $apb_delay $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max $apb_delay $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# The resets are asynchronous pins that only reach a two-flop synchronizer in this mode.
# They are tied to their domain's clock and then bounded to one period of it, without hold.
set_input_delay {*}$core_side 0 [get_ports rst_n]
set_input_delay {*}$apb_side 0 [get_ports presetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]

# Shift times the reset pins as plain tester inputs with hold, so the flow keeps their hold
# check and repairs it.
if {![info exists ::env(SCAN_EN_FREE)]} {
  # asynchronous reset pin, no hold
  set_false_path -hold -from [get_ports rst_n]
  # asynchronous reset pin, no hold
  set_false_path -hold -from [get_ports presetn]
}

# clk and pclk are asynchronous. Every crossing is a synchronized request and acknowledge
# with data held stable, so each direction is bounded to one core period, without hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# scan chain ends, timed as in shift but at the functional clocks: chain 0 on pclk, the rest on clk
set scan_delay [expr {0.40 * $clk_period}]
set core_scan_inputs [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set core_scan_outputs [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_input_delay {*}$core_side -max $scan_delay $core_scan_inputs
set_input_delay {*}$core_side -min 0 $core_scan_inputs
set_output_delay {*}$core_side -max $scan_delay $core_scan_outputs
set_output_delay {*}$core_side -min 0 $core_scan_outputs
set_input_delay {*}$apb_side -max $apb_delay [get_ports {scan_in[0]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_side -max $apb_delay [get_ports {scan_out[0]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[0]}]
