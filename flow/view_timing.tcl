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
# The worst hold from an input port, which the chip's driver of that input sets
set input_paths [find_timing_paths -path_delay min -from [all_inputs] -sort_by_slack]
if {[llength $input_paths] == 0} {
  error "no hold path from an input port"
}
set input_path [lindex $input_paths 0]
puts [format "worst slack min from inputs %.2f (%s)" [get_property $input_path slack] \
  [get_full_name [get_property $input_path startpoint]]]
write_timing_model -library_name siljan_txs_$::env(VIEW_CORNER) -cell_name siljan_txs $::env(LIBERTY_FILE)
