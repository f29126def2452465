# Siljan-TXS synthesis: gatesyn tools/synth.tcl FILE_LIST OUT_DIR
lassign $argv file_list out_dir
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 8

# registers pair by name with the RTL, for the rtl and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# slow corner, LVT and RVT, macros last
foreach vt {L R} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_lef -library $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin; scan flops and gates come in after synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

set file [open $file_list]
set sources [split [string trim [read $file]] "\n"]
close $file
read_rtl -top siljan_txs {*}$sources

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out_dir/stages
write_netlist $out_dir/siljan_txs.v
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
