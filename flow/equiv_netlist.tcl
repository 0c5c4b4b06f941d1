source flow/common.tcl
load_liberty
read_db $results/placed.odb

# scan outputs, tied low in the RTL, stay out of the comparison
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match "$::env(SCAN_OUT)\\\[*" [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog $::env(EQUIV_NETLIST)
