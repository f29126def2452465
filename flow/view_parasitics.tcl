# Parasitics of a routed revision, extracted from its DEF as sign-off extracts them

source scripts/read_layout.tcl

# The kit's LEF has no via resistance. We take the platform's, which setRC.tcl gives in
# kilohms to the placement estimate only.
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file

# The kit has one set of rules, so this one extraction serves both the slow corner's
# maximum RC and the fast corner's minimum.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
