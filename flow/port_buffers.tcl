# A buffer at every signal port that lost its own to timing repair (an inverter serves too)
#
# Repair removes port buffers where that gains slack (gnt_ready[2] lost its one), but each
# port that switches needs a buffer of its own between the pin and the logic. The buffer is a
# BUFx4f because it drives the port's whole net: a BUFx2 on scan_mode, whose loads lie up to
# 170 um from the pin, came out at 342 ps of slew at SS against the 320 ps limit, and no later
# repair saw the net over its margin.

set block [ord::get_db_block]
set port_cell [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set mended 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {clk pclk}} {
    continue
  }
  set iterms [$net getITerms]
  set logic 0
  foreach iterm $iterms {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      incr logic
    }
  }
  if {$logic == 0} {
    continue
  }

  set buffer [odb::dbInst_create $block $port_cell port_buffer_$mended]
  set inner [odb::dbNet_create $block port_buffer_${mended}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 951 "port $name gets port_buffer_$mended"
  incr mended
}
if {$mended} {
  global_connect
  detailed_placement
}
