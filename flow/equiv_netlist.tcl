# Netlist for the equivalence check: a layout's netlist without the scan outputs, which the
# RTL ties low and the chains now drive
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST)
