# Netlist of the placed level, and a copy without the scan outputs for the
# equivalence check, whose reference lacks the chains
source flow/setup.tcl
read_db $out_dir/6_placed.odb
write_verilog $out_dir/6_placed.v

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
file mkdir $::env(EQUIV_DIR)/in
write_verilog $::env(EQUIV_DIR)/in/net.v
