# ECO on the routed database, setup first. Hold repair before routing buffers port
# paths for the fast corner on estimated wires, and once routed some of
# those paths miss setup at SS while their hold slack at FF is ample (the
# top's hdr0 inputs: -20 ps setup, +48 ps hold). Hold buffers are taken off
# such paths as far as hold allows, and the changed nets are routed again.
source flow/setup_corners.tcl
read_db $out_dir/10_balance.odb
set ::clock_tree_built 1
set ::flu_mode func
read_sdc $::env(SDC_FILE)
source flow/rc.tcl
file mkdir $out_dir/eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco/before.spef
read_spef $out_dir/eco/before.spef

set stage eco_before
source flow/report_corners.tcl

set trim_stage eco
source flow/hold_trim.tcl

# Cells as they stand, to find what the repairs add or resize
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
if {[llength $chosen]} {
  if {[llength [get_cells $chosen]] != [llength $chosen]} {
    error "eco: a chosen buffer is missing"
  }
  remove_buffers {*}$chosen
}

# delay cells for hold, as on the global routes
set delay_cells {HB*xp67_ASAP7*}
if {[info exists ::env(BLOCKS)] && [llength $::env(BLOCKS)]} {
  set delay_cells {HB1xp67_ASAP7*}
}
unset_dont_use $delay_cells

# Hold where it fails on the extracted wires. In shift the AXI domain runs
# on the test clock, about 100 ps after the others, and the estimate before
# routing left its input ports short by up to 27 ps at FF.
foreach mode {shift func} {
  set ::flu_mode $mode
  read_sdc $::env(SDC_FILE)
  if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 5
  }
}
set ::flu_mode func
read_sdc $::env(SDC_FILE)
set_dont_use $delay_cells

# Slew and load on the extracted wires, only where a limit is broken: the
# global-route stage repaired them with 20% in hand at SS, FF and TT, and
# a repair here with that margin again added 224 buffers for the router's
# own edge rule into the partitions, which no limit asks for.
# The sign-off judges scan_en's tree as a net that switches, where the timer
# holds it still under case analysis and sees no slew at all. So the case
# analysis comes off scan_en for the count and the repair: the 1.3 pipe's
# tree reached eight gates' test enables at 351 to 369 ps (limit 320).
unset_case_analysis [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
puts "eco: $slew_misses slew and $load_misses load limits broken on the extracted wires"
if {$slew_misses + $load_misses > 0} {
  repair_design
}
read_sdc $::env(SDC_FILE)
detailed_placement

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched $iterm
    }
  }
}
puts "eco: $changed cells added or resized"
foreach iterm $touched {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
global_connect

write_db $out_dir/10_eco.odb
write_def $out_dir/10_eco.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco/after.spef
read_spef $out_dir/eco/after.spef
set stage eco
source flow/report_corners.tcl
