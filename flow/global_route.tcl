# Global route with a repair on its estimates
source flow/setup_corners.tcl
read_db $out_dir/8_repair.odb
set ::clock_tree_built 1
set ::flu_mode func
read_sdc $::env(SDC_FILE)
source flow/rc.tcl

# The fakeregfile's pins on M4 end 0.024 um from its supply rails, and a V4
# dropped on a pin reaches the rail with its M4 enclosure. The first detailed
# route left 322 violations there, so a V4 blockage over the pin edge makes
# the router leave each pin on M4 before it turns up.
set block [ord::get_db_block]
set v4 [[$block getTech] findLayer V4]
set micron [$block getDbUnitsPerMicron]
set depth [expr {round(0.1 * $micron)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] - $depth}]
    set x2 [$box xMax]
  } else {
    set x1 [$box xMin]
    set x2 [expr {[$box xMin] + $depth}]
  }
  odb::dbObstruction_create $block $v4 $x1 [$box yMin] $x2 [$box yMax]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

file mkdir $out_dir/reports
global_route -guide_file $out_dir/route.guide -congestion_report_file $out_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
set stage 9_before
source flow/report_corners.tcl

# The top's trunk was balanced on placement estimates, and on the global
# routes its branches lay up to 47 ps apart. The hold repair below then
# padded the input ports against a skew that the routed balance stage takes
# away again, and the padding cost the header inputs their setup. So the
# branches are balanced on the global routes first.
if {[info exists ::env(BLOCKS)] && [llength $::env(BLOCKS)]} {
  file mkdir $out_dir/balance
  set balance_stage groute
  global_route -start_incremental
  source flow/balance_branches.tcl
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_branches [find_branches] groute_after
}

# Routed wires slow the leaves more than the tree's estimate did, and the
# port registers on the later leaves miss hold by up to 16 ps, so setup and
# hold are repaired again on the global routes.
# Slew and load are repaired here on the global routes, with the margins of
# the routed ECO, at SS, FF and TT, the scan_en tree included. On placement
# estimates the long wires of the top and those into the partitions' pins
# looked short, and the routed ECO then had to add some 1,500 buffers.
# Hold may take the kit's delay cells, which the platform bars with every
# other fractional drive: HB1xp67 gives about the delay of a BUFx2 in 80% of
# its area, and HB2xp67 to HB4xp67 one and a half to three times that delay
# in at most a BUFx4's area. The top takes HB1xp67 alone, since its hold
# padding sits on the header inputs within a few ps of setup at SS, where
# the larger cells are too coarse a step: with them the top ended 15 ps
# short of setup after the routed ECO.
global_route -start_incremental
source tools/hooks/repair_design_margins.tcl
set setup_margin 0
if {[info exists ::env(SETUP_MARGIN)]} {
  set setup_margin $::env(SETUP_MARGIN)
}
set top [expr {[info exists ::env(BLOCKS)] && [llength $::env(BLOCKS)]}]
set delay_cells {HB*xp67_ASAP7*}
if {$top} {
  set delay_cells {HB1xp67_ASAP7*}
}
unset_dont_use $delay_cells
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin 5
set ::flu_mode shift
read_sdc $::env(SDC_FILE)
repair_timing -hold -hold_margin 5
set ::flu_mode func
read_sdc $::env(SDC_FILE)
set_dont_use $delay_cells

# The hold repair pads the input ports against the skew between the
# budgets' reference register and the port registers at FF, in steps of a
# buffer, and at the top the header inputs then missed setup at SS by up
# to 30 ps on these estimates. The padding on paths short of setup is
# trimmed as the routed ECO trims it.
estimate_parasitics -global_routing
set trim_stage groute
source flow/hold_trim.tcl
if {[llength $chosen]} {
  remove_buffers {*}$chosen
}

detailed_placement
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
set stage 9_groute
source flow/report_corners.tcl

write_db $out_dir/9_groute.odb
write_def $out_dir/9_groute.def
