# Clock trunk from the south-west pin to the scheduler, SRAM clock pins off the clock
#
# The tree builder would give the SRAMs a tree of their own, clocked well before the flops,
# so their clock pins leave the clock now and join the register tree once it is built.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_wire_rc -clock -layer M5

# SRAM clock pins
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}

# scheduler centroid
set count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if {[regexp {^\\?u_sched\.} [$inst getName]]} {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 931 "no scheduler cells found"
}
set centre_x [expr {round($sum_x / $count)}]
set centre_y [expr {round($sum_y / $count)}]

# Two trunk buffers: one on the row nearest the clock pin, under the lane 2 tile, and one at
# the scheduler centre. The wire between them is long but runs on M5 to M7 as a clock net
# above the leaves, so it is cheaper in delay than a third stage.
set clock_pin [$block findBTerm clk]
set port_net [$clock_pin getNet]
set pin_box [$clock_pin getBBox]
set pin_x [$pin_box xMin]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk_cell [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set landing_distance -1
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [expr {max([$box xMin], min($pin_x, [$box xMax] - [$trunk_cell getWidth]))}]
  set distance [expr {abs($x - $pin_x) + max(0, [$box yMin] - $pin_y, $pin_y - [$box yMax])}]
  if {$landing_distance < 0 || $distance < $landing_distance} {
    set landing_distance $distance
    set landing [list $x [$box yMin]]
  }
}

# A first buffer far from the pin leaves that wire to the port's driver. North of the lane 2
# tile it cost 39 um and 22 ps at SS, with a slow edge into the buffer.
if {$landing_distance > 5 * $dbu} {
  utl::error FLW 933 [format "the nearest row lies %.1f um from the clock pin" [expr {$landing_distance / double($dbu)}]]
}
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set places [list $landing [list $centre_x $centre_y]]
set ::clock_trunk_cells {}
set input_net $port_net
set stage 0
foreach place $places {
  incr stage
  set name clock_trunk_$stage
  set cell [odb::dbInst_create $block $trunk_cell $name]
  set output_net [odb::dbNet_create $block [expr {$stage == [llength $places] ? "clock_root" : "${name}_out"}]]
  $output_net setSigType CLOCK
  [$cell findITerm A] connect $input_net
  [$cell findITerm Y] connect $output_net
  $cell setLocation {*}[lmap value $place {expr {int($value)}}]
  $cell setPlacementStatus PLACED
  lappend ::clock_trunk_cells $name
  set input_net $output_net
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $input_net
}
global_connect
set_dont_touch [get_cells $::clock_trunk_cells]
utl::info FLW 932 [format "clock trunk of %d buffers to the scheduler centre at %.1f, %.1f um" \
  $stage [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]

set ::env(CTS_ARGS) [list -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L {*}$::env(CTS_EXTRA_ARGS)]
