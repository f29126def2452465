# Picture of a DEF: openroad -exit scripts/layout_image.tcl, with DEF_FILE and IMAGE_FILE set
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF_FILE)

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
gui::set_display_controls "Layers/*" visible [expr {[info exists ::env(IMAGE_LAYERS)] ? 0 : 1}]
if {[info exists ::env(IMAGE_LAYERS)]} {
  foreach layer $::env(IMAGE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible 1
  }
}
gui::set_display_controls "Nets/Power" visible 1
gui::set_display_controls "Nets/Ground" visible 1
save_image -width $width $::env(IMAGE_FILE)
