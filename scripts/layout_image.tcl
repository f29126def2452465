# Picture of a DEF without the M8 and M9 mesh; DEF_FILE and IMAGE_FILE name the files
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF_FILE)

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}]
set options {}
foreach layer {M8 M9 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width $width {*}$options $::env(IMAGE_FILE)
