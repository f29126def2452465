# 850 MHz timing ECO, round 1, on a copy of the routed base database

set out_dir $::env(ECO_OUT)
source eco/round_libraries.tcl
source eco/round_edits.tcl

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

set start_cells [start_state $block]
hold_fixed_cells $block

# repair: sizes, Vt swaps and data-path buffers only
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence {size vt_swap buffer} -skip_last_gasp

# This extraction reads the worst hold path of the base 0.2 ps better at FF than sign-off's
# does (13.0 against 12.8 ps), so hold is repaired to 1 ps. Setup reads 14 ps worse here.
repair_timing -hold -hold_margin 1 -hold_missed_only

# edits against the start state
set edits [list_edits $block $start_cells]
foreach kind {added resized swapped removed} {
  set $kind [dict get $edits $kind]
}

# Legalize only new and changed cells: every other cell is locked where it stands.
set changed {}
foreach name [concat $added $resized $swapped] {
  dict set changed $name 1
}
legalize_only $block $start_cells $changed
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

fill_rows

# parasitics of the routed round
extract_parasitics -ext_model_file $rules
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef
record_slack $report after

lassign [count_slvt $block $physical] slvt cells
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
