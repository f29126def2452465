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
# the round.
proc list_edits {block start_cells} {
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
  foreach name [dict get $edits added] {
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

# Only the cells in changed are legalized, with every other cell locked where it stands.
proc legalize_only {block start_cells changed} {
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex $state 2]
    }
  }
}
