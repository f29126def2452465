# Routed start database and the libraries of an ECO round

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# The base placed LVT and RVT only, so its database lacks the SLVT views. They are read ahead of
# the libraries, which would otherwise mark every SLVT cell as not to be used.
read_db $::env(ECO_START)
set block [ord::get_db_block]
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}

# SS for setup, FF and SS for hold
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach sram {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty -corner $corner $lib_dir/$sram.lib
  }
}
