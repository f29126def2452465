# SRAM clock pins onto the register tree, then timing repair against the built tree

set block [ord::get_db_block]

# The tree builder puts a root buffer of its own on the port net, beside the first trunk
# buffer, which already drives the trunk from the pin. We take it out again.
set trunk_input [[$block findInst clock_trunk_1] findITerm A]
set root_net [$trunk_input getNet]
foreach iterm [$root_net getITerms] {
  set root_buffer [$iterm getInst]
  if {[$iterm isOutputSignal] && [string match BUF* [[$root_buffer getMaster] getName]]} {
    set port_net [[$root_buffer findITerm A] getNet]
    unset_dont_touch [get_cells clock_trunk_1]
    $trunk_input disconnect
    $trunk_input connect $port_net
    set_dont_touch [get_cells clock_trunk_1]
    utl::info FLW 940 "removed [$root_buffer getName] in front of clock_trunk_1"
    odb::dbInst_destroy $root_buffer
    odb::dbNet_destroy $root_net
    break
  }
}

# Each SRAM gets a clock buffer of its own, fed from the net of the root tree that brings it
# closest to the median arrival at the flops. The SRAMs sit in corners far from most leaves, so
# we rank the nets by a rough estimate (the buffer's 45 ps at SS and 0.6 ps for each micron
# from the net's driver), then time the best six of each SRAM and keep the closest. Each buffer
# and its wire slow every register below the net it taps: five SRAMs on one net put about 10 ps
# on that branch and made it the latest, so each net feeds one SRAM at most.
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
# The SRAMs aim at the median flop. The placement estimate puts their clock pins about 20 ps
# later than extraction does, relative to the flops, so they come out that much early. The
# token SRAMs' reads into their lane's context registers want it: at 1176.5 ps and SS, with
# the SRAMs 20 ps late, those paths had 30 to 60 ps of setup slack and the paths into the
# SRAMs 106 ps or more, and an early SRAM clock eases hold at the SRAM inputs too.
set sorted [lsort -real $flop_arrivals]
set target [lindex $sorted [expr {[llength $sorted] / 2}]]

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
  dict set candidates $sram [lmap entry [lrange [lsort -real -index 0 $ranked] 0 5] {lindex $entry 1}]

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
foreach round {0 1 2 3 4 5} {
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

# closest pairs first, one SRAM to a net
set pairs {}
set index 0
dict for {sram results} $timed {
  incr index
  foreach result $results {
    lappend pairs [list $index $sram {*}$result]
  }
}
set chosen {}
set used {}
foreach pair [lsort -real -index 2 $pairs] {
  lassign $pair index sram off net arrival
  if {![dict exists $chosen $sram] && $net ni $used} {
    dict set chosen $sram [list $index $net $arrival]
    lappend used $net
  }
}
dict for {sram results} $timed {
  if {![dict exists $chosen $sram]} {
    utl::error FLW 942 "no tree net left for $sram"
  }
  lassign [dict get $chosen $sram] index net arrival
  set buffer_input [[$block findInst sram_clock_buffer_$index] findITerm A]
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
