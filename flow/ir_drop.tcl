# Static drop on the placed grid at the typical corner, with the SRAMs at their stated power
#
# Supply enters through bumps of 16 um on M9, 50 um apart for each rail, in rows 50 um
# apart; VSS bumps sit 25 um east of the VDD bumps. The same points are written out as
# sign-off's feed points.

set out $::env(IR_DIR)
file mkdir $out
set supply 0.70

foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 have no resistance in the kit's LEF; sign-off takes 10 ohm/um at minimum width.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# SRAM power in watts, as the requirements state it
set sram_power {fakeram7_256x32 0.003 fakeram_256x64 0.005 fakeram_256x128 0.008}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $sram_power $master_name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master_name]
  }
}

# bumps
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set pad 16.0
set pitch 50.0
set sources {}
foreach {net offset} {VDD 25.0 VSS 50.0} {
  set file [open $out/$net.vsrc w]
  for {set y 25.0} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
    for {set x $offset} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
      puts $file "$x, $y, $pad, [expr {$net eq "VDD" ? $supply : 0.0}]"
      dict lappend sources $net [list $x $y]
    }
  }
  close $file
}

# feed points for sign-off: the middle of each M9 strap of the net under each bump
set file [open $out/sources.toml w]
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      foreach bump [dict get $sources $net] {
        lassign $bump x y
        if {abs($strap_x - $x) <= $pad / 2} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
        }
      }
    }
  }
  puts $file "sources.$net = \[[join [lsort -unique $points] {, }]\]"
}
close $file

set report [open $out/ir.txt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
    -error_file $out/$net.errors.txt

  # worst drop over all pins, and over the descriptor row
  set worst 0.0
  set worst_desc 0.0
  set csv [open $out/$net.voltage.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 4} {
      continue
    }
    set instance [lindex $fields 0]
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    if {[string match *u_desc* $instance]} {
      set worst_desc [expr {max($worst_desc, $drop)}]
    }
  }
  close $csv
  puts $report [format "%s worst_drop_pct %.2f descriptor_row_drop_pct %.2f" $net \
    [expr {100.0 * $worst / $supply}] [expr {100.0 * $worst_desc / $supply}]]
}
close $report
