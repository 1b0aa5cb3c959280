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

# A hold buffer goes if the hold slack through it keeps the margin after
# its delay at FF is lost twice over, for itself and the wire it leaves,
# with the buffers already taken off ahead of it on the path counted too.
# Paths under 10 ps of setup slack count as failing, since flat timing
# reads the input budgets against the mean arrival of every register,
# the partitions' included, which lies a few ps from the top's own (the
# header inputs had +0.7 ps at the top alone and +2.9 ps flat).
set hold_margin 10.0
set setup_margin 10.0
set fast_delay 10.0
set block [ord::get_db_block]
set chosen {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 2000 -endpoint_path_count 1] {
  set needed [expr {$setup_margin - [get_property $path slack]}]
  set buffers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[string match hold* $name]} {
      lappend buffers $name
    }
  }
  set spent 0.0
  foreach name $buffers {
    if {$name in $chosen} {
      set spent [expr {$spent + 2 * $fast_delay}]
    }
  }
  foreach name $buffers {
    if {$needed <= 0} break
    if {$name in $chosen} continue
    set hold_slack [get_property [get_pins $name/Y] slack_min]
    if {$hold_slack - $spent - 2 * $fast_delay < $hold_margin} continue
    lappend chosen $name
    set spent [expr {$spent + 2 * $fast_delay}]
    set needed [expr {$needed - 20.0}]
  }
}
puts "eco: [llength $chosen] hold buffers to take off"

# The pins around each buffer, whose nets are routed again
set touched {}
foreach name $chosen {
  set inst [$block findInst $name]
  foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm Y] getNet] getITerms]] {
    if {[[$iterm getInst] getName] ni $chosen} {
      lappend touched $iterm
    }
  }
}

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

# Slew and load on the extracted wires, with 20% in hand. The sign-off
# also times TT, which this flow does not load, and there the partitions'
# views gave more slew on the top's long wires from their output ports
# than SS did (351 ps against 314 ps at one buffer, limit 320 ps).
repair_design -slew_margin 20 -cap_margin 20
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
