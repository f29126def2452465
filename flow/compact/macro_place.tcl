# SRAM placement of the compact derivative, found by master and lane
#
# The base's arrangement with narrower pin channels. Lanes 0 and 1 sit in the north-west
# corner and lanes 2 and 3 in the south-west, each tile a token memory and a list memory
# whose pins face east. The descriptor banks form a row in the south-east corner with their
# pins facing west. Rows stop 5 um from a memory's side, so a 5 um channel holds only wires.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# channel widths by memory kind
set channel [dict create fakeram_256x64 5.0 fakeram7_256x32 5.0 fakeram_256x128 8.0]

# Tiles stand 16 rows off the north and south edges, where the memories' clock buffers and
# the first clock trunk buffer land beside their pins.
set edge_gap 4.32
set m4_pitch 0.048

foreach master_name {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  set master [[ord::get_db] findMaster $master_name]
  dict set width $master_name [expr {[$master getWidth] / double($dbu)}]
  dict set height $master_name [expr {[$master getHeight] / double($dbu)}]
}

# lane tiles
set token_step [expr {[dict get $width fakeram_256x64] + [dict get $channel fakeram_256x64]}]
set tile_width [expr {$token_step + [dict get $width fakeram7_256x32] + [dict get $channel fakeram7_256x32]}]
set north_y [expr {floor(($core_uy - [dict get $height fakeram_256x64]) / $m4_pitch) * $m4_pitch - $edge_gap}]
set south_y [expr {$core_ly + $edge_gap}]

# descriptor row, flush with the east edge
set desc_step [expr {[dict get $width fakeram_256x128] + [dict get $channel fakeram_256x128]}]
set desc_west [expr {$core_ux - 4 * $desc_step}]

set placed 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $channel $master_name]} {
    continue
  }
  if {![regexp {g_lane\\?\[([0-3])\\?\]} [$inst getName] -> lane]} {
    utl::error FLW 921 "no lane number in [$inst getName]"
  }

  switch $master_name {
    fakeram_256x128 {
      set x [expr {$desc_west + $lane * $desc_step + [dict get $channel fakeram_256x128]}]
      set y $core_ly
      set orientation R0
    }
    default {
      set x [expr {$core_lx + ($lane % 2) * $tile_width}]
      if {$master_name eq "fakeram7_256x32"} {
        set x [expr {$x + $token_step}]
      }
      if {$lane < 2} {
        set y $north_y
        set orientation MY
      } else {
        set y $south_y
        set orientation R180
      }
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 12} {
  utl::error FLW 922 "found $placed SRAMs, expected 12"
}

utl::info FLW 923 [format "scheduler gap between the south tiles and the descriptor row %.1f um" \
  [expr {$desc_west - $core_lx - 2 * $tile_width}]]
