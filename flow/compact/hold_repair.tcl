# Timing repair of the compact derivative: setup with the flow's settings, hold in two passes, and
# setup again, which won back slack that the hold cells took on paths near the setup margin
#
# One pass of hold repair takes a single cell for all its ends, the one with the most delay per
# area at the fast corner. With the delay cells free that is the largest of them, and every scan
# hop that wants a few picoseconds would get one. So the delay cells alone repair first, up to a
# margin well below the final one (COMPACT_DELAY_MARGIN), which only the large deficits at the
# SRAM inputs reach; then the smallest buffer alone repairs every end up to its final margin.
#
# Margins by end kind (doc/plan.rst, Hold recovery): HOLD_SLACK_MARGIN holds at register and scan
# ends, COMPACT_MACRO_HOLD_EXTRA more at the SRAMs' inputs, as an added hold uncertainty on their
# clock pins, and COMPACT_PORT_HOLD_EXTRA more on the paths from input ports, as a minimum input
# delay lowered by as much. Both are taken back after the repair, so the stage's constraints stay
# the sign-off ones.

if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
}

proc compact_lib_cells {patterns} {
  set cells {}
  foreach pattern $patterns {
    foreach cell [get_lib_cells -quiet */$pattern] {
      lappend cells $cell
    }
  }
  if {![llength $cells]} {
    utl::error FLW 971 "no library cell matches $patterns"
  }
  return $cells
}

# SRAM clock pins
proc compact_macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  return $pins
}

# The stage's constraints as written: the minimum input delays of the ports and the core clock's
# hold uncertainty
proc compact_read_constraints {} {
  set file [file join $::env(OBJECTS_DIR) compact_hold_constraints.sdc]
  write_sdc -no_timestamp $file
  set lines {}
  set ::compact_hold_uncertainty ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    regexp {^set_clock_uncertainty -hold ([0-9.]+) clk$} $line -> ::compact_hold_uncertainty
    if {[string match "set_input_delay *" $line] && [string first " -min " $line] > 0} {
      if {![regexp {^set_input_delay (-?[0-9.]+) } $line]} {
        utl::error FLW 972 "minimum input delay not read: $line"
      }
      lappend lines $line
    }
  }
  close $stream
  if {![llength $lines] || $::compact_hold_uncertainty eq ""} {
    utl::error FLW 973 "no minimum input delay or no hold uncertainty of clk in the stage's constraints"
  }
  set ::compact_min_inputs $lines
}

# the extra margins on SRAM inputs and port paths, on, or taken back with both at 0
proc compact_hold_extra {macro_extra port_extra} {
  foreach pin [compact_macro_clock_pins] {
    if {$macro_extra > 0} {
      set_clock_uncertainty -hold [expr {$::compact_hold_uncertainty + $macro_extra}] $pin
    } else {
      unset_clock_uncertainty -hold $pin
    }
  }
  foreach line $::compact_min_inputs {
    regexp {^set_input_delay (-?[0-9.]+) (.*)$} $line -> value rest
    eval "set_input_delay [expr {$value - $port_extra}] $rest"
  }
}

# options of the place-and-route tool's own hold repair, given by the tool's settings
proc compact_hold_options {} {
  if {[info exists ::env(COMPACT_HOLD_REPAIR_ARGS)]} {
    return $::env(COMPACT_HOLD_REPAIR_ARGS)
  }
  return {}
}

proc compact_hold_repair {} {
  set delay_cells [compact_lib_cells $::env(COMPACT_DELAY_CELLS)]
  set hold_buffers [compact_lib_cells $::env(COMPACT_HOLD_BUFFERS)]
  set all_buffers [compact_lib_cells {BUF* HB*}]
  compact_read_constraints
  compact_hold_extra $::env(COMPACT_MACRO_HOLD_EXTRA) $::env(COMPACT_PORT_HOLD_EXTRA)

  set_dont_use $all_buffers
  unset_dont_use $delay_cells
  utl::info FLW 974 "hold pass 1: delay cells to $::env(COMPACT_DELAY_MARGIN) ps"
  log_cmd repair_timing -hold -hold_margin $::env(COMPACT_DELAY_MARGIN) {*}[compact_hold_options] -verbose

  set_dont_use $delay_cells
  unset_dont_use $hold_buffers
  utl::info FLW 975 "hold pass 2: smallest buffer to $::env(HOLD_SLACK_MARGIN) ps"
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[compact_hold_options] -verbose

  unset_dont_use $all_buffers
  set_dont_use $::env(DONT_USE_CELLS)
  compact_hold_extra 0 0
  report_worst_slack -min
}

proc compact_repair_timing {} {
  flow_repair_timing_helper -setup
  compact_hold_repair
  flow_repair_timing_helper -setup
}
