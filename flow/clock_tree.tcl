# Clock tree: the registers' tree first, then the SRAM clock pins on its leaves
source flow/setup_corners.tcl
read_db $out_dir/6_placed.odb
set ::flu_mode func
read_sdc $::env(SDC_FILE)
source tools/hooks/power_price.tcl
source flow/rc.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set partitions {}
if {[info exists ::env(BLOCKS)]} {
  set partitions $::env(BLOCKS)
}
if {[llength $partitions]} {
  source flow/clock_trunk.tcl
} else {
  # Left on the net, the SRAMs get a macro tree of their own and are clocked
  # apart from the registers that they talk to. Their clock pins are taken off
  # for the build. After it each SRAM gets a leaf buffer of its own beside the
  # leaf nearest its clock pin, fed from the same branch, so that it is clocked
  # level with the registers. Put straight on a leaf, a 256x128 clock pin (25
  # fF, half a leaf's load) came 140 ps late.
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
    set iterms [lmap pin $clock_pins { $block findITerm [get_full_name $pin] }]
    foreach iterm $iterms {
      $iterm disconnect
    }
    lappend macros [list $inst $iterms]
  }

  # CLOCK_GATE_PLACE moves each clock gate to its registers before the tree
  # is built: to their centroid (centroid) or to the middle of their
  # bounding box (box). It is off in the release. Tried at the centroid on
  # the power target of release 1.3 (runs/power_attempts_1ba586f.rst), it
  # took the pipe's tree from 349 to 330 buffers and its power down by 0.07
  # mW, but the engine's up by 0.12 mW, and the top on those views kept
  # +8.5 ps of setup on the flow's report.
  if {[info exists ::env(CLOCK_GATE_PLACE)] && $::env(CLOCK_GATE_PLACE) ne ""} {
    set mode $::env(CLOCK_GATE_PLACE)
    if {$mode ni {centroid box}} {
      error "CLOCK_GATE_PLACE is centroid or box, not $mode"
    }
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set xs {}
      set ys {}
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
      if {![llength $xs]} continue
      if {$mode eq "box"} {
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      } else {
        set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
        set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      }
      set gate_box [$inst getBBox]
      lassign [$inst getLocation] gate_x gate_y
      set dx [expr {$x - [$gate_box xCenter]}]
      set dy [expr {$y - [$gate_box yCenter]}]
      puts [format "clock gate %s moved by %.1f, %.1f um" [$inst getName] \
        [expr {$dx / double([$block getDbUnitsPerMicron])}] [expr {$dy / double([$block getDbUnitsPerMicron])}]]
      $inst setLocation [expr {int($gate_x + $dx)}] [expr {int($gate_y + $dy)}]
    }
    detailed_placement
  }

  # The signoff clocks check holds port registers within 30 ps of the mean
  # arrival and clock pins to 60 ps of slew at the typical corner, so the
  # tree aims at both at the slow corner.
  clock_tree_synthesis -max_skew 30 -max_slew 60

  # A net below a clock gate is stopped whenever its enable is low, so an
  # SRAM hangs only on leaves that no gate drives.
  proc behind_clock_gate {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
      }
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return 0
      }
      set net [$input getNet]
    }
    return 0
  }

  # leaf buffers: the drivers of clock nets that reach register clock pins
  set leaf_buffers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[behind_clock_gate $net]} continue
    foreach iterm [$net getITerms] {
      # clock gates have a CLK pin too, one level above the registers
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set leaf_buffers [[$driver getInst] getName] 1
        break
      }
    }
  }

  # An SRAM's inputs need 50 ps of hold at every corner in its one view.
  # Where its input paths have setup to spare, its buffer is fed from higher
  # up the branch so that it is clocked MACRO_CLOCK_ADVANCE ps (SS, placement
  # estimates) ahead of the leaf's registers, which meets that hold without
  # delay cells on every input.
  set advance 0.0
  if {[info exists ::env(MACRO_CLOCK_ADVANCE)]} {
    set advance $::env(MACRO_CLOCK_ADVANCE)
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set micron [$block getDbUnitsPerMicron]
  foreach entry $macros {
    lassign $entry inst iterms
    set box [[lindex $iterms 0] getBBox]
    set pin_x [$box xCenter]
    set pin_y [$box yCenter]
    set nearest ""
    set best_distance inf
    foreach name [dict keys $leaf_buffers] {
      set buffer [$block findInst $name]
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set nearest $buffer
        set best_distance $distance
      }
    }
    set feed [[$nearest findITerm A] getNet]
    set cell [[[[$feed getFirstOutput] getInst] getMaster] getName]
    if {$advance > 0} {
      set total 0.0
      set count 0
      foreach iterm [[[$nearest findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set total [expr {$total + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]}]
        incr count
      }
      set leaf_input [get_property [get_pins [$nearest getName]/A] arrival_max_rise]
      set target [expr {$leaf_input - $advance}]
      set best_error [expr {abs($leaf_input - $target)}]
      set net $feed
      while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set parent [$driver getInst]
        set input [$parent findITerm A]
        if {$input eq "NULL" || [string match ICG* [[$parent getMaster] getName]]} break
        set arrival [get_property [get_pins [$parent getName]/A] arrival_max_rise]
        set net [$input getNet]
        if {abs($arrival - $target) < $best_error} {
          set feed $net
          set best_error [expr {abs($arrival - $target)}]
        }
      }
      puts [format "%s: registers at %.1f ps, leaf input at %.1f ps, fed from %s, %.1f ps from the aim" \
        [$inst getName] [expr {$count ? $total / $count : 0.0}] $leaf_input [$feed getName] $best_error]
    }
    foreach iterm $iterms {
      $iterm connect $feed
    }
    lassign [$nearest getLocation] x y
    set location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    set name [string map {. _} [$inst getName]]
    set pins [lmap iterm $iterms { get_pins [$inst getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name clkbuf_$name -net_name clknet_$name
    puts "[$inst getName] beside [$nearest getName], [format %.1f [expr {$best_distance / double($micron)}]] um from its clock pin"
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose
global_connect

file mkdir $out_dir/reports
report_clock_skew > $out_dir/reports/clock_tree.rpt
report_clock_latency >> $out_dir/reports/clock_tree.rpt
report_clock_min_period >> $out_dir/reports/clock_tree.rpt

write_db $out_dir/7_cts.odb
write_def $out_dir/7_cts.def
