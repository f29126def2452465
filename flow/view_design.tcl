# The routed revision at one corner, with its clock tree propagated

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_$::env(VIEW_CORNER)_nldm_*.lib*] {
    if {![string match *FAKE* $file]} {
      read_liberty $file
    }
  }
}
foreach sram {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_db $::env(VIEW_DB)

# The flow frees scan_en for repair, but the views take the modes as sign-off reads them.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
