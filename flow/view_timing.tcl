# Timing model of the routed revision at one corner, in the functional mode

source [file join [file dirname [info script]] view_design.tcl]
set_thread_count $::env(VIEW_THREADS)

# write_timing_model counts the inputs' driving cell into every arc, so the model is
# written from a copy of the SDC without it.
set sdc_file [open $::env(MODE_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $sdc_file] \n] {^\s*set_driving_cell\s}]
close $sdc_file
set model_sdc $::env(WORK_DIR)/model_$::env(VIEW_CORNER).sdc
set model_file [open $model_sdc w]
puts $model_file [join $lines \n]
close $model_file
read_sdc $model_sdc

read_spef $::env(SPEF_FILE)
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name siljan_txs_$::env(VIEW_CORNER) -cell_name siljan_txs $::env(LIBERTY_FILE)
