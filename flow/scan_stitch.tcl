# Scan chains, stitched by location after the first global placement
#
# SDFH has only QN, so the scan data inverts at every flop. A synchronizer's first stage is
# always followed by its second stage, so that it feeds nothing else and no chain ends on it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scan_band_height 5.0
set clk_chains 7

# clock port behind a net, through buffers, inverters and clock gates
proc scan_clock_port {net} {
  if {[info exists ::scan_clock_of($net)]} {
    return $::scan_clock_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set port [scan_clock_port [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set port [scan_clock_port [[$inst findITerm A] getNet]]
      }
    }
  }
  set ::scan_clock_of($net) $port
  return $port
}

# scan flops by clock, a synchronizer pair as one unit
set units(clk) {}
set units(pclk) {}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
foreach name [dict keys $flops] {
  if {[regexp {sync\.second} $name]} {
    continue
  }
  set inst [dict get $flops $name]
  set members [list $inst]
  if {[regexp {^(.*sync\.)first(.*)$} $name -> head tail]} {
    if {![dict exists $flops ${head}second$tail]} {
      utl::error FLW 921 "synchronizer stage $name has no second stage"
    }
    lappend members [dict get $flops ${head}second$tail]
  }
  set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk pclk}} {
    utl::error FLW 922 "scan flop $name is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  lappend units($clock) [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $members]
}
foreach name [dict keys $flops] {
  if {[regexp {^(.*sync\.)second(.*)$} $name -> head tail] && ![dict exists $flops ${head}first$tail]} {
    utl::error FLW 923 "synchronizer stage $name has no first stage"
  }
}

# serpentine order: bands of rows, west to east in even bands and back in odd ones
proc scan_serpentine {a b} {
  set band_a [expr {int([lindex $a 1] / $::scan_band_height)}]
  set band_b [expr {int([lindex $b 1] / $::scan_band_height)}]
  if {$band_a != $band_b} {
    return [expr {$band_a - $band_b}]
  }
  set direction [expr {$band_a % 2 ? -1 : 1}]
  return [expr {$direction * ([lindex $a 0] > [lindex $b 0] ? 1 : ([lindex $a 0] < [lindex $b 0] ? -1 : 0))}]
}

set chains [list [concat {*}[lmap unit [lsort -command scan_serpentine $units(pclk)] {lindex $unit 2}]]]
set ordered [lsort -command scan_serpentine $units(clk)]
set total 0
foreach unit $ordered {
  incr total [llength [lindex $unit 2]]
}
set chain {}
set done 0
foreach unit $ordered {
  lappend chain {*}[lindex $unit 2]
  incr done [llength [lindex $unit 2]]
  if {$done >= [llength $chains] * $total / double($clk_chains)} {
    lappend chains $chain
    set chain {}
  }
}
if {[llength $chain]} {
  lappend chains $chain
}
if {[llength $chains] != 8} {
  utl::error FLW 924 "[llength $chains] chains, expected 8"
}

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to the scan_out buffer
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 925 "no scan port for chain $index"
  }
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $in_net
  }

  set previous $in_net
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low behind a port buffer; that buffer now takes the chain's end.
  set port_driver ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_driver [$iterm getInst]
    }
  }
  if {$port_driver eq "" || ![string match BUF* [[$port_driver getMaster] getName]]} {
    utl::error FLW 926 "scan_out\[$index\] has no port buffer"
  }
  set buffer_input [$port_driver findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 927 "scan chain $index: [llength $chain] flops"
  incr index
}
