# The SRAMs' clock aim of the compact derivative
#
# The base's hookup times each SRAM's six candidates in rounds, every SRAM on its round's
# candidate at once, and those arrivals read up to 45 ps later than the SRAM's own once each
# hangs on its chosen net, so the SRAMs came out early by as much and one set the tree's skew. Here each SRAM
# is timed in the hookup as it stands, one SRAM at a time and the worst first, against a wider
# choice of tree nets, and keeps the net that brings it nearest the aim, COMPACT_SRAM_AIM_PS
# before the median flop. Each net still feeds one SRAM at most.

proc sram_aim_arrival {sram} {
  return [get_property [get_pins $sram/clk] arrival_max_rise]
}

proc sram_aim_driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  utl::error FLW 978 "no driver of [$net getName]"
}

proc sram_aim_connect {buffer net} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
}

proc sram_clock_aim {} {
  set block [ord::get_db_block]
  set count $::env(COMPACT_SRAM_AIM_CANDIDATES)
  estimate_parasitics -placement

  # median flop, with the SRAMs' buffers on the tree
  set flop_arrivals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend flop_arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  set sorted [lsort -real $flop_arrivals]
  set aim [expr {[lindex $sorted [expr {[llength $sorted] / 2}]] - $::env(COMPACT_SRAM_AIM_PS)}]

  # each SRAM's buffer and the tree net it hangs on
  set buffers {}
  set taps {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set buffer ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match sram_clock_buffer_* [$buffer getName]]} {
      utl::error FLW 976 "no clock buffer of its own drives [$inst getName]"
    }
    dict set buffers [$inst getName] $buffer
    dict set taps [$inst getName] [[$buffer findITerm A] getNet]
  }

  # tree nets below the root, other than the SRAMs' own
  set tree_nets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]] || [string match sram_clock_buffer_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [under_clock_root $net]} {
      lappend tree_nets [list $net $inst]
    }
  }

  # worst first
  set order {}
  dict for {sram buffer} $buffers {
    lappend order [list [expr {abs([sram_aim_arrival $sram] - $aim)}] $sram]
  }
  foreach entry [lsort -real -decreasing -index 0 $order] {
    set sram [lindex $entry 1]
    set buffer [dict get $buffers $sram]
    lassign [$buffer getLocation] buffer_x buffer_y

    # Rank the nets by the driver's arrival, the buffer's 25 ps and 0.35 ps for each micron to
    # the buffer, which the routed trees bore out, and time the nearest to the aim.
    set ranked {}
    foreach pair $tree_nets {
      lassign $pair net driver
      if {$net in [dict values $taps] && $net ne [dict get $taps $sram]} {
        continue
      }
      lassign [$driver getLocation] x y
      set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / 1000.0}]
      set estimate [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] + 25.0 + 0.35 * $distance}]
      lappend ranked [list [expr {abs($estimate - $aim)}] $net]
    }
    # A tap loads its net, and every sink below it comes later by the driver's added delay, so
    # that delay counts against a candidate COMPACT_SRAM_AIM_LOAD_WEIGHT times.
    set current [dict get $taps $sram]
    set candidates [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
    set before {}
    foreach net [concat [list $current] $candidates] {
      dict set before [$net getName] [sram_aim_driver_arrival $net]
    }
    set results {}
    set current_free ""
    foreach net $candidates {
      if {$net eq $current} {
        continue
      }
      sram_aim_connect $buffer $net
      set load [expr {[sram_aim_driver_arrival $net] - [dict get $before [$net getName]]}]
      lappend results [list $net [sram_aim_arrival $sram] $load]
      if {$current_free eq ""} {
        set current_free [sram_aim_driver_arrival $current]
      }
    }
    set best $current
    set best_cost 1e9
    if {$current_free ne ""} {
      set load [expr {[dict get $before [$current getName]] - $current_free}]
      sram_aim_connect $buffer $current
      lappend results [list $current [sram_aim_arrival $sram] $load]
    }
    foreach result $results {
      lassign $result net arrival load
      set cost [expr {abs($arrival - $aim) + $::env(COMPACT_SRAM_AIM_LOAD_WEIGHT) * max($load, 0.0)}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    sram_aim_connect $buffer $best
    dict set taps $sram $best
  }

  dict for {sram net} $taps {
    utl::info FLW 977 [format "%s clocked from %s, at %.1f ps against the aim of %.1f" \
      $sram [$net getName] [sram_aim_arrival $sram] $aim]
  }
}
