# Siljan-TXS scan shift mode (times in ps, capacitance in fF)

# Both clocks come from the tester at 100 MHz.
set test_period 10000.0

# clocks
create_clock -name clk -period $test_period [get_ports clk]
create_clock -name pclk -period $test_period [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift holds scan_en and scan_mode high: every flop loads its scan input and the
# reset synchronizers are bypassed, so the reset pins act as plain tester inputs.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
set test_delay [expr {0.40 * $test_period}]

# core side: chains 1 to 7 and the core interfaces
set core_inputs [get_ports {rst_n enq_valid enq_data[*] evt_valid evt_data[*] crd_return[*] gnt_ready[*] scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set core_outputs [get_ports {enq_ready evt_ready gnt_valid[*] gnt_data[*] scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_input_delay {*}$core_side -max $test_delay $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max $test_delay $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# APB side: chain 0 and the APB interface
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[0]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[0]}]
set_input_delay {*}$apb_side -max $test_delay $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max $test_delay $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# No chain crosses between the clocks, and scan_en deselects the functional crossings.
# The tester clocks have no fixed phase, so each direction is bounded to one test period,
# without hold.
set_max_delay $test_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $test_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
