# Before global routing of the compact derivative: the flow's repair after the route takes the
# derivative's own timing repair
source [file join [file dirname [info script]] hold_repair.tcl]

proc repair_timing_helper {args} {
  compact_repair_timing
}
