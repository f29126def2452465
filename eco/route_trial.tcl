# ECO routing trial: sizes and buffers on the routed base, written as a round's patched DEF

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

read_db $::env(ECO_START)
set block [ord::get_db_block]
foreach vt {LVT RVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach sram {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $lib_dir/$sram.lib
}
remove_fillers

# start state of every cell
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# count items spread evenly over a sorted list
proc spread {items count} {
  set step [expr {[llength $items] / $count}]
  set picked {}
  for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $items [expr {$index * $step + $step / 2}]]
  }
  return $picked
}

# clock cells, flops and SRAMs
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set kept [[$iterm getInst] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    dict set kept [$inst getName] 1
  }
}

# Ten combinational cells take the next drive of their function and Vt.
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set masters [$master getName] 1
  }
}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [dict exists $kept [$inst getName]]} {
    continue
  }
  if {![regexp {^([A-Za-z0-9]+)x(\d+)(f?)_ASAP7_75t_([LR])$} [$master getName] -> function drive suffix vt]} {
    continue
  }
  foreach larger {2 3 4 5 6 8 10 12 16} {
    set bigger ${function}x${larger}${suffix}_ASAP7_75t_$vt
    if {$larger > $drive && [dict exists $masters $bigger]} {
      lappend candidates [list [$inst getName] $bigger]
      break
    }
  }
}
set resized {}
foreach candidate [spread [lsort -index 0 $candidates] 10] {
  lassign $candidate name bigger
  replace_cell $name $bigger
  lappend resized $name
}

# Three data nets with two loads or more, none on a port, an SRAM or a kept cell, get a buffer.
set data_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]
      || [llength [$net getITerms]] < 3} {
    continue
  }
  set plain 1
  foreach iterm [$net getITerms] {
    if {[dict exists $kept [[$iterm getInst] getName]]} {
      set plain 0
    }
  }
  if {$plain} {
    lappend data_nets [$net getName]
  }
}
set added {}
foreach name [spread [lsort $data_nets] 3] {
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $name -buffer_name trial_buffer \
    -net_name trial_net]
  lappend added [$buffer getName] $name
}

# rows by their y, and the shapes and cells over each row
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y $row
}
set height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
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

# no other cell on the sites, and no M2 shape within 60 nm of the cell's sides
proc clear_site {x y width self} {
  global blocked occupied height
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

# The router holds every other net where it stands, so a pin under another net's M2 wire or
# V1 or V2 via has no access point. Each new buffer goes to the nearest free site
# clear of them, within two rows, and stays there while the resized cells are legalized.
foreach {name net} $added {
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
        if {$x >= $row_x && $x <= $row_end && [clear_site $x $y $width $name]} {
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

# legalize the resized cells, all others locked
foreach inst [$block getInsts] {
  if {[$inst getName] ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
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
check_placement

set moved {}
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne [lindex $state 1]} {
    if {$name ni $resized} {
      error "legalization moved $name, which the trial left as it was"
    }
    lappend moved $name
  }
}

# fill
set fillers {}
foreach vt {L R} {
  foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${kind}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement
global_connect

# nets of the new and resized cells lose their wires
set out_dir $::env(ECO_OUT)
set touched {}
foreach name [concat [dict keys $added] $resized] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set touched_file [open $out_dir/touched.txt w]
foreach name [lsort [dict keys $touched]] {
  set wire [[dict get $touched $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $touched_file $name
}
close $touched_file

# edits
set report [open $out_dir/trial.txt w]
puts $report "[expr {[dict size $added] + [llength $resized]}] edits: [dict size $added] buffers added,\
  [llength $resized] cells resized, [llength $moved] start cells moved, [dict size $touched] nets to route"
foreach {name net} $added {
  puts $report "added $name [[[$block findInst $name] getMaster] getName] on $net"
}
foreach name $resized {
  puts $report "resized $name [lindex [dict get $start_cells $name] 0] [[[$block findInst $name] getMaster] getName]"
}
foreach name $moved {
  puts $report "moved $name"
}
close $report

foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out_dir/patched.def
