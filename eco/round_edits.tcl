# Start state, held cells and the edits of an ECO round

proc start_state {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $cells
}

# clock tree, flops and SRAMs stay as they are
proc hold_fixed_cells {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set_dont_touch [$net getName]
      foreach iterm [$net getITerms] {
        set_dont_touch [[$iterm getInst] getName]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      set_dont_touch [$inst getName]
    }
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Cells added, resized, swapped to another Vt and removed since the start. Repair must keep to
# the edits that a revision allows, so a removed cell or a new cell other than a buffer stops
# the round; a functional round (added any) may add any cell.
proc list_edits {block start_cells {added buffers}} {
  set edits [dict create added {} resized {} swapped {} removed {}]
  set current {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set current $name 1
    if {![dict exists $start_cells $name]} {
      dict lappend edits added $name
      continue
    }
    set old_master [lindex [dict get $start_cells $name] 0]
    set new_master [[$inst getMaster] getName]
    if {$old_master ne $new_master} {
      regexp {^(.*)_ASAP7_75t_[A-Z]+$} $old_master -> old_function
      regexp {^(.*)_ASAP7_75t_[A-Z]+$} $new_master -> new_function
      dict lappend edits [expr {$old_function eq $new_function ? "swapped" : "resized"}] $name
    }
  }
  dict for {name state} $start_cells {
    if {![dict exists $current $name]} {
      dict lappend edits removed $name
    }
  }

  set removed [dict get $edits removed]
  if {[llength $removed]} {
    error "repair removed [llength $removed] cells, first [lindex $removed 0]"
  }
  foreach name [expr {$added eq "any" ? {} : [dict get $edits added]}] {
    set master [[[$block findInst $name] getMaster] getName]
    if {![string match BUF* $master]} {
      error "repair added $name, a $master and no buffer"
    }
  }
  return $edits
}

# fill as the base has it, with the SLVT implant's own fillers beside SLVT cells
proc fill_rows {} {
  set fillers {}
  foreach vt {L R SL} {
    foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${kind}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  check_placement
  global_connect
}

# SLVT cells and all standard cells but the physical ones
proc count_slvt {block physical} {
  set slvt 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

# Only the cells in changed are legalized, with every other cell locked where it stands, and
# each cell gets back its start status, a new one PLACED.
proc legalize_only {block start_cells changed} {
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [expr {[dict exists $start_cells $name] ? [lindex [dict get $start_cells $name] 2] : "PLACED"}]
    }
  }
}

# The router holds every other net where it stands, so a pin under another net's M2 wire or
# V1 or V2 via has no access point. Each new cell in names goes to the nearest free site
# clear of them, within two rows. The fillers must be out.
proc place_clear {block names} {
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y $row
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # shapes and cells over each row
  set blocked {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [$via getName] ni {VIA12 VIA23}} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne "M2"} {
        continue
      }
      for {set y [expr {[$shape yMin] / $height * $height}]} {$y < [$shape yMax]} {incr y $height} {
        dict lappend blocked $y [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set occupied {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [expr {[$box yMin] / $height * $height}]} {$y < [$box yMax]} {incr y $height} {
      dict lappend occupied $y [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }

  foreach name $names {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    lassign [$inst getLocation] x_start y_start
    set x_start [expr {$x_start / $site_width * $site_width}]
    set y_start [expr {($y_start + $height / 2) / $height * $height}]
    set found 0
    for {set step 0} {$step < 200 && !$found} {incr step} {
      foreach row_offset {0 1 -1 2 -2} {
        set y [expr {$y_start + $row_offset * $height}]
        if {![dict exists $rows $y]} {
          continue
        }
        set row [dict get $rows $y]
        lassign [$row getOrigin] row_x
        set row_end [expr {$row_x + [$row getSiteCount] * $site_width - $width}]
        foreach x [list [expr {$x_start + $step * $site_width}] [expr {$x_start - $step * $site_width}]] {
          if {$x >= $row_x && $x <= $row_end && [clear_site $blocked $occupied $height $x $y $width $name]} {
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            dict lappend occupied $y [list $x [expr {$x + $width}] $name]
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
    }
    if {!$found} {
      error "no clear site for $name near $x_start $y_start"
    }
  }
}

# no other cell on the sites, and no M2 shape within 60 nm of the cell's sides
proc clear_site {blocked occupied height x y width self} {
  if {[dict exists $blocked $y]} {
    foreach box [dict get $blocked $y] {
      lassign $box x_low y_low x_high y_high
      if {$x_high > $x - 60 && $x_low < $x + $width + 60 && $y_high > $y + 20 && $y_low < $y + $height - 20} {
        return 0
      }
    }
  }
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      lassign $span x_low x_high name
      if {$name ne $self && $x_high > $x && $x_low < $x + $width} {
        return 0
      }
    }
  }
  return 1
}

# touched nets lose their wires, and the list tells the router which to route again
proc unroute {touched file_name} {
  set file [open $file_name w]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $file $name
  }
  close $file
}

# netlist without physical cells, and the DEF without routing obstructions
proc write_round {block physical out_dir} {
  write_verilog -remove_cells $physical $out_dir/6_final.v
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_def $out_dir/patched.def
}
