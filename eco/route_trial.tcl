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
source eco/round_edits.tcl
remove_fillers

set start_cells [start_state $block]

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

set buffers {}
foreach {name net} $added {
  lappend buffers $name
}
place_clear $block $buffers

# legalize the resized cells, all others locked
set legalized {}
foreach name $resized {
  dict set legalized $name 1
}
legalize_only $block $start_cells $legalized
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
