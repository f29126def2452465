# SRAM clock pins onto the register tree, then timing repair against the built tree

set block [ord::get_db_block]

# Each SRAM gets a clock buffer of its own, fed from the net of the root tree that brings it
# closest to the median arrival at the flops. The SRAMs sit in corners far from most leaves, so
# we rank the nets by a rough estimate (the buffer's 45 ps at SS and 0.6 ps for each micron
# from the net's driver), then time the best four of each SRAM and keep the closest.
proc under_clock_root {net} {
  while {[$net getName] ne "clock_root"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

estimate_parasitics -placement
set tree_nets {}
set flop_arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend flop_arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  if {[string match BUF* [$master getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [under_clock_root $net]} {
      dict set tree_nets [$net getName] $inst
    }
  }
}
# The placement estimate puts these long clock wires about 40 ps later than extraction does
# (first routed tree: SRAMs 258 to 301 ps at SS against flops from 303 to 339), so the SRAMs
# aim that much behind the median flop.
set sorted [lsort -real $flop_arrivals]
set target [expr {[lindex $sorted [expr {[llength $sorted] / 2}]] + 40.0}]

set sram_index 0
set candidates {}
dict for {sram original} $::sram_clock_nets {
  set inst [$block findInst $sram]
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set ranked {}
  dict for {net driver} $tree_nets {
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    set arrival [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] + 45.0 + 0.6 * $distance}]
    lappend ranked [list [expr {abs($arrival - $target)}] $net]
  }
  dict set candidates $sram [lmap entry [lrange [lsort -real -index 0 $ranked] 0 3] {lindex $entry 1}]

  set index [incr sram_index]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# time each SRAM's candidates, one round for all SRAMs at a time
set timed {}
foreach round {0 1 2 3} {
  set index 0
  dict for {sram nets} $candidates {
    set buffer_input [[$block findInst sram_clock_buffer_[incr index]] findITerm A]
    $buffer_input disconnect
    $buffer_input connect [$block findNet [lindex $nets $round]]
  }
  estimate_parasitics -placement
  dict for {sram nets} $candidates {
    set arrival [get_property [get_pins $sram/clk] arrival_max_rise]
    dict lappend timed $sram [list [expr {abs($arrival - $target)}] [lindex $nets $round] $arrival]
  }
}
set index 0
dict for {sram results} $timed {
  lassign [lindex [lsort -real -index 0 $results] 0] off net arrival
  set buffer_input [[$block findInst sram_clock_buffer_[incr index]] findITerm A]
  $buffer_input disconnect
  $buffer_input connect [$block findNet $net]
  utl::info FLW 941 [format "%s clocked through sram_clock_buffer_%d from %s, at %.1f ps against the aim of %.1f" \
    $sram $index $net $arrival $target]
}

# port budgets now follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
