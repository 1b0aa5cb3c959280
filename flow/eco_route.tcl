# Detailed route of the ECO's nets, around the frozen wires
source flow/setup_corners.tcl
read_db $out_dir/2_groute.odb
set ::clock_tree_built 1
set ::flu_mode func
read_sdc $::env(SDC_FILE)
source flow/rc.tcl

detailed_route -output_drc $out_dir/reports/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $out_dir/reports/eco_route_antennas.rpt

write_db $out_dir/3_route.odb
write_def $out_dir/3_route.def
