# Placed design checks that stop the build, and timing at both corners against one mode's
# sign-off constraints

set out $::env(CHECK_DIR)
file mkdir $out

foreach corner {slow fast} {
  lappend corners $corner
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(PLACED_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
if {$::env(CHECK_MODE) eq "func"} {
write_def $out/siljan_txs.placed.def

# every SRAM inside the core, on the grid, in an allowed orientation, apart from the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}
foreach inst $srams {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "SRAM $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "SRAM $name has orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "SRAM $name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "SRAM $name overlaps [$other getName]"
    }
  }
}

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid of $net: $message"
  }
}

}

# sign-off constraints at the sign-off period, scan_en held as sign-off holds it
set mode $::env(CHECK_MODE)
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 0
set log $out/$mode.sdc.log
sta::redirect_file_begin $log
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
sta::redirect_file_end
set file [open $log]
foreach line [split [read $file] "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "$mode.sdc: $line"
  }
}
close $file

estimate_parasitics -placement
set report_file $out/$mode.check_setup.rpt
sta::redirect_file_begin $report_file
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
sta::redirect_file_end
if {[file size $report_file] > 0} {
  lappend failures "$mode: check_setup finds problems, see $report_file"
}

sta::redirect_file_begin $out/$mode.paths.rpt
report_checks -path_delay max -group_path_count 10 -corner slow -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -corner fast
sta::redirect_file_end

# worst slack of each corner, from the end points of every group
proc slack_of {delay corner} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -corner $corner -format end -group_path_count 1
  set worst ""
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set file [open $out/$mode.timing.txt w]
foreach corner $corners {
  puts $file "$mode $corner setup_wns_ps [slack_of max $corner] hold_wns_ps [slack_of min $corner]"
}
sta::redirect_string_begin
report_tns -digits 1
puts $file "$mode tns_ps [lindex [sta::redirect_string_end] end]"
close $file

file delete $out/$mode.failures.txt
if {[llength $failures]} {
  set file [open $out/$mode.failures.txt w]
  puts $file [join $failures "\n"]
  close $file
  exit 1
}
puts "place checks of $mode passed"
