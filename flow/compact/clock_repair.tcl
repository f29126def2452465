# After the clock tree of the compact derivative: the base's SRAM clock hookup, then the
# derivative's SRAM clock aim, the scan chains stitched again along the tree's leaves, and the
# derivative's own timing repair
source [file join [file dirname [info script]] hold_repair.tcl]
source [file join [file dirname [info script]] scan_hops.tcl]
source [file join [file dirname [info script]] sram_aim.tcl]

# The base's hook calls repair_timing_helper once the SRAMs hang on the tree and the stage's
# constraints are read.
proc repair_timing_helper {args} {
  sram_clock_aim
  scan_hop_repair
  estimate_parasitics -placement
  compact_repair_timing
}
source $::env(HOOK_DIR)clock_repair.tcl
