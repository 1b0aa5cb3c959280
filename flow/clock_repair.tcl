# Repair after the tree: port budgets read again from the built tree, then
# setup and hold at both corners
source flow/setup_corners.tcl
read_db $out_dir/7_cts.odb
set ::clock_tree_built 1
set ::flu_mode func
read_sdc $::env(SDC_FILE)
source flow/rc.tcl
estimate_parasitics -placement

set stage 8_before
source flow/report_corners.tcl

# The signoff electrical check wants a buffer or inverter at every port that
# switches. Ports that met a flop or a gate straight (hdr_valid, the bist_
# controls, three bc_row bits) get one here.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} continue
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]] && ![string match {INV*} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    # At the top a port can lie hundreds of um from what it meets, so its
    # buffer stands at the port and the long wire is left to the repair.
    set location {}
    if {[info exists ::env(BLOCKS)] && [llength $::env(BLOCKS)]} {
      set box [$bterm getBBox]
      set micron [$block getDbUnitsPerMicron]
      set location [list -location [list [expr {[$box xCenter] / double($micron)}] [expr {[$box yCenter] / double($micron)}]]]
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_net {*}$location
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match port_buffer* [[$iterm getInst] getName]]} {
        lappend port_buffers [$iterm getInst]
      }
    }
  }
}


# At the top the chain ends run to the scan ports on the west edge, up to
# 500 um, and are constant outside shift, where the repairs do not look at
# them. The partitions' chain ends, and the top's own from its gate at the
# chain's last flop to the port's buffer, get repeaters every 80 um from the
# load, up or down the west strip and then along the strip of the driver.
proc repeat_toward {pin iterm} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set load [$block findITerm [get_full_name $pin]]
  set x [expr {[[$load getBBox] xCenter] / double($micron)}]
  set y [expr {[[$load getBBox] yCenter] / double($micron)}]
  set pin_x [expr {[[$iterm getBBox] xCenter] / double($micron)}]
  set pin_y [expr {[[$iterm getBBox] yCenter] / double($micron)}]
  while {abs($pin_x - $x) + abs($pin_y - $y) > 80.0} {
    set up [expr {min(80.0, abs($pin_y - $y))}]
    set y [expr {$y + ($pin_y > $y ? $up : -$up)}]
    set along [expr {min(80.0 - $up, abs($pin_x - $x))}]
    set x [expr {$x + ($pin_x > $x ? $along : -$along)}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
      -buffer_name scan_repeater -net_name scan_repeater_net
    set driver [[[$block findITerm [get_full_name $pin]] getNet] getFirstOutput]
    set pin [get_pins [[$driver getInst] getName]/A]
  }
}

if {[info exists ::env(BLOCKS)] && [llength $::env(BLOCKS)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(BLOCKS)} continue
    foreach iterm [$inst getITerms] {
      if {![string match scan_out* [[$iterm getMTerm] getName]]} continue
      set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
      if {[llength $loads] != 1} continue
      set load [lindex $loads 0]
      repeat_toward [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] $iterm
    }
  }
  set own_ends 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set buffer [[[$bterm getNet] getFirstOutput] getInst]
    set input [$buffer findITerm A]
    if {$input eq "NULL"} continue
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in $::env(BLOCKS)} continue
    repeat_toward [get_pins [$buffer getName]/A] $driver
    incr own_ends
  }
  puts "scan outputs checked for repeaters: $own_ends"
}

# The later repairs took some of these buffers off again: at the top those
# of the link_status ports, which have a maximum delay but no input delay,
# and of 136 header inputs once their hold moved to the global routes, and
# in the 16-group pipe those of bist_en and bist_init. So they are all kept
# as they are, from here on, since the scan outputs' repeaters above go
# in front of them.
foreach buffer $port_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}

# In shift the AXI domain runs on the test clock, which reaches it through
# the mux later than the other registers (flow/clock_trunk.tcl), while the
# AXI inputs' budgets count from the mean arrival. Each AXI input gets that
# lateness in buffers, which in the functional modes comes out of the
# 888 ps that the AXI clock leaves them.
if {[info exists ::env(BLOCKS)] && [llength $::env(BLOCKS)]} {
  set axi_registers [all_registers -clock aclk -clock_pins]
  set ::flu_mode shift
  read_sdc $::env(SDC_FILE)
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival in {"" INF -INF}} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  set mean [expr {$total / $count}]
  set total 0.0
  foreach pin $axi_registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set lateness [expr {$total / [llength $axi_registers] - $mean}]
  set delays [expr {max(0, int(ceil($lateness / 20.0)))}]
  puts "AXI domain in shift: [format %.1f $lateness] ps after the mean, $delays buffers on each AXI input"
  foreach port [get_ports -filter "direction == input" s_axi_*] {
    for {set index 0} {$index < $delays} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $port] \
        -buffer_name axi_input_delay -net_name axi_input_net
    }
  }
  foreach inst [$block getInsts] {
    if {[string match axi_input_delay* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  set ::flu_mode func
  read_sdc $::env(SDC_FILE)
}

repair_design
# At the top the input ports' hold is left to the repair on the global
# routes: on placement estimates their paths looked short, and the buffers
# added here cost setup once routed (217 were taken off again by the ECO).
set port_inputs [get_ports -quiet -filter "direction == input" {hdr* rm_* s_axi_*}]
if {[info exists ::env(BLOCKS)] && [llength $::env(BLOCKS)] && [llength $port_inputs]} {
  set_false_path -hold -from $port_inputs
}

# Setup is repaired to the level's own margin (SETUP_MARGIN, ps). In a
# partition hold is left to the repair on the global routes: repaired here
# too, on placement estimates with 10 ps in hand, it padded paths that the
# routes did not need padded, and the pipe of 1.2 kept 264 more hold
# buffers than with a repair on the global routes alone (3,374 against
# 3,110). The top repairs hold here as well, with 10 ps in hand, since hold
# fell by 8 ps from the placement estimate to its global routes, and
# without this repair its global-route repair left 10 ps of hold misses
# that the routed ECO then mended with 590 cells at a setup loss of 33 ps.
set setup_margin 0
if {[info exists ::env(SETUP_MARGIN)]} {
  set setup_margin $::env(SETUP_MARGIN)
}
set top [expr {[info exists ::env(BLOCKS)] && [llength $::env(BLOCKS)]}]
if {$top} {
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin 10
} else {
  repair_timing -setup -setup_margin $setup_margin
}

# Scan paths are timed only in shift, where scan_en is 1. At the top the
# partitions' chain ends cross the die to the west edge and are constant
# outside shift, so their slew and load are repaired there, and their hold
# with the rest of the top's shift paths.
set ::flu_mode shift
read_sdc $::env(SDC_FILE)
if {$top} {
  repair_design
  repair_timing -hold -hold_margin 10
}

# At the top the AXI domain's test clock comes about 100 ps after the other
# registers' (flow/clock_trunk.tcl), so scan capture gets its hold repair too.
if {$top} {
  set ::flu_mode capture
  read_sdc $::env(SDC_FILE)
  repair_timing -hold -hold_margin 10
}

set ::flu_mode func
read_sdc $::env(SDC_FILE)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set stage 8_repair
source flow/report_corners.tcl

write_db $out_dir/8_repair.odb
write_def $out_dir/8_repair.def
