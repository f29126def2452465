# Scan flops in place of the plain ones, before the core is sized
#
# scan_replace crashes on this kit, so the swap is done on the database. Each DFFHQNxN becomes
# the SDFHxN of its own Vt under the same name. Until the chains are stitched, SI takes the
# flop's own QN and SE takes scan_en.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Every register must now be a scan flop or a clock gate.
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  utl::error FLW 902 "[llength $plain] registers without a scan twin: [lrange $plain 0 9]"
}
utl::info FLW 903 "$swapped flops swapped to scan flops"
