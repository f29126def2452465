# Routed database, libraries, parasitics and constraints of a 900 MHz ECO round

source eco/round_libraries.tcl
source eco/round_edits.tcl

# Parasitics come from the open extractor, whose figures equal sign-off's; the router's own
# extraction reads about a sixth more capacitance on each net.
read_spef $::env(ECO_SPEF)

# Sign-off's func mode holds scan_en low, so the flow's SCAN_EN_FREE is dropped here.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

proc worst_slack {side corner} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc record_slack {report stage} {
  foreach {side corner label} {max slow "setup SS" max fast "setup FF" min fast "hold FF" min slow "hold SS"} {
    set worst [worst_slack $side $corner]
    set failing [llength [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    puts $report [format "%-6s %-9s worst %7.1f ps, %d failing endpoints" $stage $label $worst $failing]
  }
}

# worst setup slack at SS of each unit whose endpoints come within the given slack
proc record_units {report stage within} {
  set units {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $within \
    -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {![regexp {^((g_[a-z]+\[\d+\]\.)?u_[a-z_]+)\.} $end -> unit]} {
      set unit ports
    }
    set slack [get_property $path slack]
    if {![dict exists $units $unit]} {
      dict set units $unit [list $slack 0]
    }
    lassign [dict get $units $unit] worst count
    dict set units $unit [list [expr {min($worst, $slack)}] [incr count]]
  }
  foreach {unit figures} [lsort -stride 2 -index {1 0} -real $units] {
    puts $report [format "%-6s unit %-24s worst %7.1f ps, %d endpoints within %.0f ps" $stage $unit {*}$figures $within]
  }
}

# worst setup slack at SS into the scheduler's link credit mask
proc record_link_mask {report stage} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 200 \
    -group_path_count 100000 -endpoint_path_count 1] {
    if {[regexp {^u_sched\.link_ok\[} [get_full_name [get_property $path endpoint]]]} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  if {$worst == 1e9} {
    error "no path into u_sched.link_ok within 200 ps"
  }
  puts $report [format "%-6s link mask worst %7.1f ps at SS (u_sched.link_ok)" $stage $worst]
}
