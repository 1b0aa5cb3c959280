# Final views of the routed level, then its slack on extracted wires
source flow/setup_corners.tcl
read_db $out_dir/11_fill.odb

# Written before the extraction, which drops the router's patches
file mkdir $out_dir/final
write_db $out_dir/final/final.odb
write_def $out_dir/final/final.def
write_verilog $out_dir/final/final.v

set ::clock_tree_built 1
set ::flu_mode func
read_sdc $::env(SDC_FILE)
source flow/rc.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final/final.spef
read_spef $out_dir/final/final.spef
# The port budgets' reference register is chosen from the clock arrivals
# when the constraints are read, so they are read again once the wires
# have parasitics.
read_sdc $::env(SDC_FILE)
set stage final
source flow/report_corners.tcl

set ::flu_mode shift
read_sdc $::env(SDC_FILE)
set stage final_shift
source flow/report_corners.tcl
report_design_area
