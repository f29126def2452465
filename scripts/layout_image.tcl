# Picture of a DEF without the M8 and M9 mesh; DEF_FILE and IMAGE_FILE name the files
source [file join [file dirname [info script]] read_layout.tcl]

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}]
set options {}
foreach layer {M8 M9 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width $width {*}$options $::env(IMAGE_FILE)
