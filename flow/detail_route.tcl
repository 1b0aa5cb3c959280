# Detailed route on the global routes' guides
source flow/setup_corners.tcl
read_db $out_dir/9_groute.odb
set ::clock_tree_built 1
set ::flu_mode func
read_sdc $::env(SDC_FILE)
source flow/rc.tcl

file mkdir $out_dir/reports
detailed_route -output_drc $out_dir/reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

write_db $out_dir/10_route.odb
write_def $out_dir/10_route.def
