# Route only the nets that an ECO round touched, around every other net's wires as they stand

source scripts/read_layout.tcl
set block [ord::get_db_block]

# touched nets
set touched {}
set file [open $::env(TOUCHED_FILE)]
foreach name [split [read $file] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in $::env(DEF_FILE)"
  }
  if {[$net isSpecial]} {
    error "touched net $name is a special net"
  }
  dict set touched $name $net
}
close $file
if {![dict size $touched]} {
  error "no touched nets in $::env(TOUCHED_FILE)"
}

# entry of a wire shape or a special wire, with the call that finds a via of the block
proc shape_entry {shape block_via} {
  set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  if {![$shape isVia]} {
    return [list wire [$shape getTechLayer] {*}$box]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape $block_via]
  }
  return [list via $via {*}$box]
}

# The router moves any regular wire that stands in its way, whatever its status, so every
# other net is held as a special net. Its special wires are the rectangles of its wire shapes,
# extensions included, and its vias stay where they were.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes {}
    $itr begin $wire
    while {[$itr next $shape]} {
      lappend shapes [shape_entry $shape getVia]
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach entry $shapes {
      lassign $entry kind object x_low y_low x_high y_high
      if {$kind eq "via"} {
        set via_box [$object getBBox]
        odb::dbSBox_create $swire $object [expr {$x_low - [$via_box xMin]}] \
          [expr {$y_low - [$via_box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire $object $x_low $y_low $x_high $y_high NONE
      }
    }
    set special {}
    foreach sbox [$swire getWires] {
      lappend special [shape_entry $sbox getBlockVia]
    }
    if {[lsort $shapes] ne [lsort $special]} {
      error "special wires of [$net getName] differ from its wires"
    }
    odb::dbWire_destroy $wire
    incr held_shapes [llength $shapes]
  }
  $net setSpecial
  incr held
}
puts "held $held nets with $held_shapes shapes, routing [dict size $touched] touched nets"

# layers as in the flow
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route

# Antennas are cured with metal alone, because a new diode would not reach the patched DEF.
set report [file rootname $::env(OUT_DEF)]_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -bridge_antennas \
  -output_drc $report -droute_end_iter 64 -verbose 1

# every touched net wired, with no violation left
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  error "$violations routing violations left, see $report"
}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "touched net $name is not routed"
  }
}
set faults [check_wiring]
if {$faults} {
  error "$faults wiring faults after routing"
}
write_def $::env(OUT_DEF)
