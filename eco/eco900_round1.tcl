# 900 MHz timing ECO, round 1: threshold swaps on the late paths, sizes and buffers if needed

source eco/round_start.tcl
set out_dir $::env(ECO_OUT)
set margin $::env(ECO_SETUP_MARGIN_PS)

set report [open $out_dir/round.txt w]
puts $report [format "clk period %.1f ps, setup margin %.1f ps" [get_property [get_clocks clk] period] $margin]
record_slack $report before
record_link_mask $report before
record_units $report before 60

# late paths as the round found them
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $out_dir/paths_before.rpt
report_failing_paths -format tsv -bits -file $out_dir/failing_before.tsv

set start_cells [start_state $block]
hold_fixed_cells $block

# A threshold swap keeps the cell's footprint and pins, so its wires stay as they are. Sizes
# and buffers, which need new wires, are taken only where swaps fall short.
repair_timing -setup -setup_margin $margin -sequence {vt_swap} -skip_last_gasp
if {[worst_slack max slow] < $margin} {
  repair_timing -setup -setup_margin $margin -sequence {size buffer} -skip_last_gasp
}

# Faster cells shorten hold paths too, so hold is repaired where a swap broke it.
if {[worst_slack min fast] < 0 || [worst_slack min slow] < 0} {
  repair_timing -hold -hold_margin 1 -hold_missed_only
}
record_slack $report repair

# edits against the start state
set edits [list_edits $block $start_cells]
foreach kind {added resized swapped removed} {
  set $kind [dict get $edits $kind]
}

# New buffers go to sites whose pins the router can reach past the held wires of other nets.
# Resized cells are then legalized, with every other cell locked where it stands.
set placed {}
foreach name [concat $added $resized] {
  dict set placed $name 1
}
set legalized {}
foreach name $resized {
  dict set legalized $name 1
}
set moved {}
if {[dict size $placed]} {
  remove_fillers
  place_clear $block $added
  legalize_only $block $start_cells $legalized
  fill_rows
  dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![string match FILLER* $name] && [$inst getLocation] ne [lindex $state 1]} {
      if {![dict exists $legalized $name]} {
        error "legalization moved $name, which repair left as it was"
      }
      lappend moved $name
    }
  }
}

# The nets of new, resized and moved cells lose their wires and are routed again; all other
# wires, those of swapped cells included, stay.
set touched {}
foreach name [dict keys $placed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
unroute $touched $out_dir/touched.txt

# edits and the SLVT share
lassign [count_slvt $block $physical] slvt cells
puts $report "edits [expr {[llength $added] + [llength $resized] + [llength $swapped]}]:\
  [llength $added] buffers added, [llength $resized] cells resized, [llength $swapped] Vt swaps,\
  [llength $removed] cells removed, [llength $moved] start cells moved, [dict size $touched] nets to route"
puts $report [format "SLVT %d of %d cells (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
foreach {kind names} [list added $added resized $resized swapped $swapped moved $moved] {
  foreach name $names {
    set start [expr {[dict exists $start_cells $name] ? [lindex [dict get $start_cells $name] 0] : "-"}]
    puts $report "$kind $name $start [[[$block findInst $name] getMaster] getName]"
  }
}
close $report

write_round $block $physical $out_dir
