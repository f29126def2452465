# Skew and insertion delay of clk over every register and SRAM clock pin, at one corner
set max_skew 80.0
set max_insertion 350.0

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    if {![string match *FAKE* $file]} {
      read_liberty $file
    }
  }
}
foreach sram {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $lib_dir/$sram.lib
}

source [file join [file dirname [info script]] read_layout.tcl]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
# Insertion and skew are figures of the tree itself, so the derates of the timing checks are off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
source $platform/setRC.tcl
# extracted parasitics if given, else wires estimated from the placement
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# rising clock arrival at each register and SRAM clock pin of clk, without derates
set sinks [all_registers -clock_pins -rise_clock clk]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] != 12} {
  error "[llength $srams] SRAMs found, not 12"
}
foreach sram $srams {
  lappend sinks [get_pins [get_full_name $sram]/clk]
}
set arrivals {}
foreach pin $sinks {
  foreach bound {max min} {
    set arrival [get_property $pin arrival_${bound}_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $pin] $bound $arrival
  }
}
if {[dict size $arrivals] == 0} {
  error "no clock pins of clk found"
}

set latest -1e9
set earliest 1e9
set register_range {1e9 -1e9}
set macro_range {1e9 -1e9}
dict for {pin bounds} $arrivals {
  set arrival [dict get $bounds max]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $pin
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $pin
  }
  set kind [expr {[regexp {/clk$} $pin] ? "macro_range" : "register_range"}]
  lassign [set $kind] low high
  set $kind [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
}
set file [open $::env(OUT_FILE) w]
puts $file [format "corner %s sinks %d insertion_ps %.1f skew_ps %.1f" \
  $corner [dict size $arrivals] $latest [expr {$latest - $earliest}]]
puts $file [format "registers %.1f to %.1f ps, SRAMs %.1f to %.1f ps" {*}$register_range {*}$macro_range]
puts $file "latest $latest_pin [format %.1f $latest]"
puts $file "earliest $earliest_pin [format %.1f $earliest]"
close $file
set failures {}
if {$latest - $earliest > $max_skew} {
  lappend failures [format "skew %.1f ps at %s is over %.0f ps" [expr {$latest - $earliest}] $corner $max_skew]
}
if {$latest > $max_insertion} {
  lappend failures [format "insertion delay %.1f ps at %s is over %.0f ps" $latest $corner $max_insertion]
}
if {[info exists ::env(PATH_FILE)]} {
  report_clock_latency -clock clk > $::env(PATH_FILE)
  report_checks -path_delay min -through [get_pins $latest_pin] -format full_clock_expanded >> $::env(PATH_FILE)
}
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
