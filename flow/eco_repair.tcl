# Setup and hold of the routed ECO on extracted wires
source flow/setup_corners.tcl
read_db $out_dir/3_route.odb
set ::clock_tree_built 1
set ::flu_mode func
read_sdc $::env(SDC_FILE)
source flow/rc.tcl
file mkdir $out_dir/eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco/route.spef
read_spef $out_dir/eco/route.spef

set stage eco_route
source flow/report_corners.tcl
set ::flu_mode shift
read_sdc $::env(SDC_FILE)
set stage eco_route_shift
source flow/report_corners.tcl
set ::flu_mode func
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set file [open $out_dir/reports/eco_cells.txt]
while {[gets $file line] >= 0} {
  set is_new([lindex [split $line] 0]) 1
}
close $file

# Only the ECO's own cells may change: the frozen cells and the clock nets
# are under dont_touch. Other nets may take buffers, because the router
# moves frozen wires aside for the new ones, and in the first routed ECO
# two table reads from u_pipe3 lost 22 ps on nets whose pins were unchanged.
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
foreach net [$block getNets] {
  if {([$net getSigType] ne "SIGNAL" || [string match clknet_* [$net getName]]) && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The frozen cells are locked as well, since hold repair nudged one of
# them by a site while legalising its buffers.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_new([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
repair_timing -setup -skip_last_gasp

# Hold is repaired only on the nets of the ECO's cells. With every net open
# the repair padded 300 frozen scan paths that met hold by a few ps.
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    set is_new([$inst getName]) 1
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} continue
  set open 0
  foreach iterm [$net getITerms] {
    if {[info exists is_new([[$iterm getInst] getName])]} {
      set open 1
      break
    }
  }
  if {!$open} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach mode {shift func} {
  set ::flu_mode $mode
  read_sdc $::env(SDC_FILE)
  repair_timing -hold -hold_margin 5
}
set ::flu_mode func
read_sdc $::env(SDC_FILE)

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# cells added or resized, legalised with the rest locked
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  lappend changed $name
}
puts "eco: [llength $changed] cells added or resized on the extracted wires"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set file [open $out_dir/reports/eco_repair_cells.txt w]
foreach name $changed {
  set inst [$block findInst $name]
  puts $file [format "%-48s %s" $name [[$inst getMaster] getName]]
}
close $file

foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/eco_repair_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_antennas -report_file $out_dir/reports/eco_repair_antennas.rpt
global_connect

write_db $out_dir/10_eco.odb
write_def $out_dir/10_eco.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco/after.spef
read_spef $out_dir/eco/after.spef
set stage eco
source flow/report_corners.tcl
set ::flu_mode shift
read_sdc $::env(SDC_FILE)
set stage eco_shift
source flow/report_corners.tcl
