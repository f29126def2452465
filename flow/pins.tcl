# Pin sides, from the data flow
#
# Enqueue and APB enter on the west edge between the lane tiles, events and credits on the
# north edge east of the lane tiles, grants leave on the east edge above the descriptor row.
# The clock comes in at the south-west corner, on M6 over the lane 2 tile, and the core reset
# sits just above that tile. pclk and presetn sit with the APB pins. Scan pins use the south edge between the
# lane tiles and the descriptor row.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]

# extents of the SRAM groups
set west_low $die_ly
set west_high $die_uy
set lanes_east $die_lx
set desc_west $die_ux
set desc_top $die_ly
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match fakeram* $master_name]} {
    continue
  }
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  if {$master_name eq "fakeram_256x128"} {
    set desc_west [expr {min($desc_west, $lx)}]
    set desc_top [expr {max($desc_top, $uy)}]
  } else {
    set lanes_east [expr {max($lanes_east, $ux)}]
    if {$ly + $uy > $die_ly + $die_uy} {
      set west_high [expr {min($west_high, $ly)}]
    } else {
      set west_low [expr {max($west_low, $uy)}]
    }
  }
}
set margin 3.0
set west_low [expr {$west_low + $margin}]
set west_high [expr {$west_high - $margin}]

proc span {edge low high} {
  format "%s:%.2f-%.2f" $edge $low $high
}

proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

# south-west corner
# The lane 2 tile blocks M1 to M4 up to the west edge, so the clock pin takes M6, between the
# M6 straps at the bottom of the grid, and its trunk runs over the SRAMs.
set clock_track ""
foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY] {
  if {$y >= [$die yMin] + 5 * $dbu} {
    set clock_track [expr {$y / double($dbu)}]
    break
  }
}
place_pin -pin_name clk -layer M6 -location [list [expr {$die_lx + 0.2}] $clock_track] -pin_size {0.4 0.032}
set_io_pin_constraint -pin_names rst_n -region [span left $west_low [expr {$west_low + 3.0}]]

# west edge
set west_pins [port_names {pclk presetn apb_* enq_*}]
set_io_pin_constraint -pin_names $west_pins -region [span left [expr {$west_low + 4.0}] $west_high]

# north edge
set_io_pin_constraint -pin_names [port_names {evt_* crd_return*}] \
  -region [span top [expr {$lanes_east + 20.0}] [expr {$die_ux - $margin}]]

# east edge
set_io_pin_constraint -pin_names [port_names gnt_*] \
  -region [span right [expr {$desc_top + $margin}] [expr {$die_uy - $margin}]]

# south edge
set_io_pin_constraint -pin_names [port_names scan_*] \
  -region [span bottom [expr {$lanes_east + 5.0 + $margin}] [expr {$desc_west - 5.0 - $margin}]]
