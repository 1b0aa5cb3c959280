# Clock balance of the top on the routed, extracted database. The trunk
# (flow/clock_trunk.tcl) sets its delay buffers on placement estimates, and
# on extracted wires the branches came apart by up to 40 ps at SS: the
# partitions' registers up to 35 ps after the top's, the top's own strips
# 80 ps apart. Here each branch's mean late arrival at SS is measured on the
# routed wires: for a group of the top's registers under its tap, at the
# registers; for a partition, at its clock pin plus the partition's own
# insertion from its view; for the AXI domain, at its registers. Each branch
# then gets delay buffers added ahead of its first buffer, or taken off its
# delay chain, to bring it to one target, the earliest that every branch
# can reach with the delay buffers it has. The changed nets are routed
# again. A partition has no trunk and passes through unchanged.
source flow/setup_corners.tcl
read_db $out_dir/10_route.odb
file mkdir $out_dir/balance

if {![info exists ::env(BLOCKS)] || ![llength $::env(BLOCKS)]} {
  puts "clock balance: no trunk in a partition, database unchanged"
  write_db $out_dir/10_balance.odb
  exit
}

set ::clock_tree_built 1
set ::flu_mode func
read_sdc $::env(SDC_FILE)
source flow/rc.tcl
set_propagated_clock [all_clocks]

proc extract {name} {
  global out_dir platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/balance/$name.spef
  read_spef $out_dir/balance/$name.spef
}

extract before
set balance_stage routed
global_route -start_incremental
source flow/balance_branches.tcl

foreach iterm $touched {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/balance_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
global_connect

write_db $out_dir/10_balance.odb
write_def $out_dir/10_balance.def

extract after
set after [report_branches [find_branches] routed_after]
puts [format "clock balance: spread of the branches %.1f ps before, %.1f ps after" $before $after]
