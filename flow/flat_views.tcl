# Netlist and wires of one level for the flat timing run
source flow/setup.tcl
set flat_dir $::env(FLAT_DIR)
file mkdir $flat_dir

# The databases come from a newer release of the router than the open one
# installed, which cannot read them, so each level is read from its DEF.
# The top is placed but not routed, so its wires can only be estimated from
# the placement. The partitions are extracted from their routed databases
# with the kit's RC rules, as the final stage does.
if {$level eq "flu_top"} {
  read_def $out_dir/6_placed.def
  write_verilog $flat_dir/$level.v
  source flow/rc.tcl
  estimate_parasitics -placement -spef_file $flat_dir/$level.spef
} else {
  read_def $out_dir/final/final.def
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flat_dir/$level.spef
}
