# Static drop of the compact derivative on its placed grid, typical corner, SRAMs at their
# stated power
#
# The bump array comes from the outline: 16 um pads, 50 um apart for each rail with the VSS
# columns halfway between the VDD columns, as many rows and columns as stand at least 14 um
# from the die's edges, centred on the die. At 15 um a 129.6 um die would keep only two rows
# at that pitch. Its feed points go to sign-off.

set out $::env(IR_DIR)
file mkdir $out
set supply 0.70

foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 carry no resistance in the kit's LEF; sign-off reads 10 ohm/um at minimum width.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 { set_pdnsim_inst_power -inst [$inst getName] -power 0.003 }
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 0.005 }
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 0.008 }
  }
}

# bump array
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set pad 16.0
set rail_pitch 50.0
set edge 14.0
set columns [expr {int(floor(($die_width - 2 * $edge) / ($rail_pitch / 2))) + 1}]
set rows [expr {int(floor(($die_height - 2 * $edge) / $rail_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $rail_pitch / 2) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $rail_pitch) / 2}]
set bumps [dict create VDD {} VSS {}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    dict lappend bumps $net [list [expr {$first_x + $column * $rail_pitch / 2}] [expr {$first_y + $row * $rail_pitch}]]
  }
}
utl::info FLW 941 [format "%d rows and %d columns of bumps, the first at %.2f, %.2f um" $rows $columns $first_x $first_y]

foreach net {VDD VSS} {
  set file [open $out/$net.vsrc w]
  foreach bump [dict get $bumps $net] {
    lassign $bump x y
    puts $file [format "%.3f, %.3f, %.1f, %.2f" $x $y $pad [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $file
}

# Each M9 strap of a rail under one of its bumps is a feed point, at the bump's height.
set file [open $out/sources.toml w]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set points [lmap bump [dict get $bumps $net] {
    lassign $bump bump_x bump_y
    lmap strap [lsort -real -unique $straps] {
      if {abs($strap - $bump_x) > $pad / 2} continue
      format {["M9", %.3f, %.3f]} $strap $bump_y
    }
  }]
  puts $file "sources.$net = \[\n  [join [lsort -unique -dictionary [concat {*}$points]] ",\n  "],\n\]"
}
close $file

# worst drop on each rail, over all cells and over the descriptor row
set report [open $out/ir.txt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
    -error_file $out/$net.errors.txt
  set worst [dict create all 0.0 descriptor 0.0]
  set csv [open $out/$net.voltage.csv]
  foreach line [lrange [split [read $csv] \n] 1 end] {
    set fields [split $line ,]
    if {[llength $fields] < 4} {
      continue
    }
    set drop [expr {$net eq "VDD" ? $supply - [lindex $fields end] : [lindex $fields end]}]
    set groups [expr {[string match *u_desc* [lindex $fields 0]] ? {all descriptor} : {all}}]
    foreach group $groups {
      dict set worst $group [expr {max([dict get $worst $group], $drop)}]
    }
  }
  close $csv
  puts $report [format "%s bumps %d worst_drop_pct %.2f descriptor_row_drop_pct %.2f" $net \
    [llength [dict get $bumps $net]] [expr {100.0 * [dict get $worst all] / $supply}] \
    [expr {100.0 * [dict get $worst descriptor] / $supply}]]
}
close $report
