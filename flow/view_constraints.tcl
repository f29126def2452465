# Constraints of one mode as read on the routed revision, written out whole

source [file join [file dirname [info script]] view_design.tcl]
read_sdc $::env(MODE_SDC)
write_sdc $::env(OUT_SDC)
