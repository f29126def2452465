# Picture of a DEF: cells, SRAMs and the clock nets' wires, without the supply grid
source [file join [file dirname [info script]] read_layout.tcl]

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}]
set options {}
foreach group {Nets/Power Nets/Ground Nets/Signal "Instances/Physical/Fill cell" "Shape Types/Pins"} {
  lappend options -display_option [list $group false]
}
save_image -width $width {*}$options $::env(IMAGE_FILE)
