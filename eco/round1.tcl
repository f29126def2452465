# 850 MHz timing ECO, round 1, on a copy of the routed base database

set start_db $::env(ECO_START)
set out_dir $::env(ECO_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# The base placed LVT and RVT only, so its database lacks the SLVT views. They are read ahead of
# the libraries, which would otherwise mark every SLVT cell as not to be used.
read_db $start_db
set block [ord::get_db_block]
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}

# libraries: SS for setup, FF and SS for hold, with SLVT open to the ECO
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach sram {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty -corner $corner $lib_dir/$sram.lib
  }
}

# parasitics of the routed base
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $out_dir/start.spef
read_spef $out_dir/start.spef

# Sign-off's func mode holds scan_en low, so the flow's SCAN_EN_FREE is dropped here.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

set report [open $out_dir/round.txt w]
puts $report [format "clk period %.1f ps" [get_property [get_clocks clk] period]]

proc record_slack {report stage} {
  foreach {side corner label} {max slow "setup SS" min fast "hold FF" min slow "hold SS"} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    set failing [llength [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    puts $report [format "%-6s %-9s worst %7.1f ps, %d failing endpoints" $stage $label $worst $failing]
  }
}
record_slack $report before

# The routed base carries fill. It is taken out so that new and larger cells find room, and
# it is placed again once they are legal.
remove_fillers

# start state of every cell
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# clock tree, flops and SRAMs stay as they are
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

# repair: sizes, Vt swaps and data-path buffers only
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence {size vt_swap buffer} -skip_last_gasp

# This extraction reads the worst hold path of the base 0.2 ps better at FF than sign-off's
# does (13.0 against 12.8 ps), so hold is repaired to 1 ps. Setup reads 14 ps worse here.
repair_timing -hold -hold_margin 1 -hold_missed_only

# edits against the start state
set added {}
set resized {}
set swapped {}
set removed {}
set current {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set current $name 1
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  set old_master [lindex [dict get $start_cells $name] 0]
  set new_master [[$inst getMaster] getName]
  if {$old_master ne $new_master} {
    regexp {^(.*)_ASAP7_75t_[A-Z]+$} $old_master -> old_function
    regexp {^(.*)_ASAP7_75t_[A-Z]+$} $new_master -> new_function
    if {$old_function eq $new_function} {
      lappend swapped $name
    } else {
      lappend resized $name
    }
  }
}
dict for {name state} $start_cells {
  if {![dict exists $current $name]} {
    lappend removed $name
  }
}

# Repair must keep to the edits that the revision allows, so anything else stops the round.
if {[llength $removed]} {
  error "repair removed [llength $removed] cells, first [lindex $removed 0]"
}
foreach name $added {
  set master [[[$block findInst $name] getMaster] getName]
  if {![string match BUF* $master]} {
    error "repair added $name, a $master and no buffer"
  }
}

# Legalize only new and changed cells: every other cell is locked where it stands.
set changed {}
foreach name [concat $added $resized $swapped] {
  dict set changed $name 1
}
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
check_placement

set moved {}
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $state 1]} {
    if {![dict exists $changed $name]} {
      error "legalization moved $name, which repair left as it was"
    }
    lappend moved $name
  }
}

# reroute the nets of every new, changed or moved cell
set touched {}
foreach name [lsort -unique [concat [dict keys $changed] $moved]] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# fill as the base has it, with the SLVT implant's own fillers beside SLVT cells
set fillers {}
foreach vt {L R SL} {
  foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${kind}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement
global_connect

# parasitics of the routed round
extract_parasitics -ext_model_file $rules
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef
record_slack $report after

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
puts $report "edits [expr {[llength $added] + [llength $resized] + [llength $swapped]}]:\
  [llength $added] buffers added, [llength $resized] cells resized, [llength $swapped] Vt swaps,\
  [llength $removed] cells removed, [llength $moved] start cells moved, [dict size $touched] nets rerouted"
puts $report [format "SLVT %d of %d cells (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
foreach {kind names} [list added $added resized $resized swapped $swapped removed $removed moved $moved] {
  foreach name $names {
    set inst [$block findInst $name]
    puts $report "$kind $name [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]"
  }
}
close $report

# database, DEF without routing obstructions, and the netlist without physical cells
write_db $out_dir/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out_dir/6_final.def
write_verilog -remove_cells $physical $out_dir/6_final.v
