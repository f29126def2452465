# SRAM placement, found by master and lane
#
# Lanes 0 and 1 sit along the north-west edge and lanes 2 and 3 along the south-west edge,
# each tile a token and a list memory. The descriptor banks form a row in the south-east
# corner. Every pin edge faces the logic across a channel of its own, and memories sit flush
# with the west and east core edges so that no row piece narrower than a tap spacing is left
# beside them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set lane_channel 10.0
set desc_channel 10.0

# The lane tiles stand 4.32 um (16 rows, 90 M4 tracks) off the north and south core edges.
# With the 2 um row halo this leaves eight rows between each tile and the edge, where the SRAMs'
# clock buffers land beside their clock pins and the first clock trunk buffer beside the clock
# pin, which both sit at that edge.
set edge_gap 4.32

# place_macro puts the M4 pins on tracks; north tiles start on a track so the snap stays inside
set pin_pitch 0.048

proc sram_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc lane_of {inst} {
  if {![regexp {g_lane\\?\[([0-3])\\?\]} [$inst getName] -> lane]} {
    utl::error FLW 911 "no lane number in [$inst getName]"
  }
  return $lane
}

lassign [sram_size fakeram_256x64] token_width token_height
lassign [sram_size fakeram7_256x32] list_width list_height
lassign [sram_size fakeram_256x128] desc_width desc_height
set tile_width [expr {$token_width + $lane_channel + $list_width + $lane_channel}]

# The pins are on the west edge of each SRAM as drawn. MY and R180 turn them east, and
# R180 also flips the south tiles so that they mirror the north ones.
set placed 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni {fakeram_256x64 fakeram7_256x32 fakeram_256x128}} {
    continue
  }
  set lane [lane_of $inst]

  if {$master_name eq "fakeram_256x128"} {
    set x [expr {$core_ux - $desc_width - (3 - $lane) * ($desc_width + $desc_channel)}]
    set y $core_ly
    set orientation R0
  } else {
    set column [expr {$lane % 2}]
    set x [expr {$core_lx + $column * $tile_width}]
    if {$master_name eq "fakeram7_256x32"} {
      set x [expr {$x + $token_width + $lane_channel}]
    }
    if {$lane < 2} {
      set y [expr {floor(($core_uy - $token_height) / $pin_pitch) * $pin_pitch - $edge_gap}]
      set orientation MY
    } else {
      set y [expr {$core_ly + $edge_gap}]
      set orientation R180
    }
  }

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 12} {
  utl::error FLW 912 "found $placed SRAMs, expected 12"
}

# The lane tiles and the descriptor row must leave the logic between them a real gap.
set gap [expr {($core_ux - 4 * ($desc_width + $desc_channel)) - ($core_lx + 2 * $tile_width)}]
utl::info FLW 913 [format "gap between the south lane tiles and the descriptor row: %.1f um" $gap]
if {$gap < 14.0} {
  utl::error FLW 914 "the descriptor row leaves only $gap um beside the lane tiles"
}
