# A full global route of the routed database's placement, for the record
# beside the figure of the flow's last incremental route. The incremental
# route after the repairs places new cells' nets around wires that stay, so
# its overflow is not that of a fresh route of the same placement. The
# database is only read.
source flow/setup.tcl
read_db $out_dir/10_eco.odb
source flow/rc.tcl

# the routed wires go, in this session only, so that every net is routed
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

file mkdir $out_dir/reports
global_route -congestion_report_file $out_dir/reports/congestion_full.rpt -verbose
