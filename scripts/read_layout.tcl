# The kit's LEFs, the SRAMs' and a DEF, for the open tools' own checks and pictures
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF_FILE)
