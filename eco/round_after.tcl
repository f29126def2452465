# Timing of a round's start or result on sign-off's parasitics

source eco/round_start.tcl
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "after"}]
set period [format %.1f [get_property [get_clocks clk] period]]
set report [open $::env(ECO_OUT)/round.txt a]
puts $report [format "%s at clk period %.1f ps" $stage $period]
record_slack $report $stage
record_link_mask $report $stage
record_units $report $stage 60
close $report
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(ECO_OUT)/paths_${stage}_$period.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(ECO_OUT)/hold_${stage}_$period.rpt
