# Timing of a round's routed result on sign-off's parasitics

source eco/round_start.tcl
set report [open $::env(ECO_OUT)/round.txt a]
record_slack $report after
record_units $report after 60
close $report
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(ECO_OUT)/paths_after.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(ECO_OUT)/hold_after.rpt
