# The link-drain patch in the routed 1.0.1 top, placed and globally routed
source flow/setup_corners.tcl
read_db $::env(FROZEN_DIR)/final/final.odb
set ::clock_tree_built 1
set ::flu_mode func
read_sdc $::env(SDC_FILE)
source flow/rc.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
file mkdir $out_dir/reports $out_dir/scan

# Filler is placed again after routing, as in the top's own flow.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# Edits

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc iterm_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  return $iterm
}

set new_cells {}
set new_registers {}
set groups [dict create]
set deferred {}
set lost {}
set touched {}
set file [open $out_dir/patch/edits.txt]
while {[gets $file line] >= 0} {
  set words [split $line]
  switch [lindex $words 0] {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    equal {
      dict set groups [lindex $words 1] [lrange $words 2 end]
    }
    cell - register {
      lassign [lrange $words 1 2] name master_name
      # a new register is made as the scan twin of its flop, as in flow/scan_swap.tcl
      if {[lindex $words 0] eq "register"} {
        if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(L|SL|R)$} $master_name -> size vt]} {
          error "eco: $name is a $master_name, which has no scan twin"
        }
        set master_name SDFH${size}_ASAP7_75t_$vt
        lappend new_registers $name
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      odb::dbInst_create $block $master $name
      lappend new_cells $name
    }
    connect - reconnect {
      lassign [lrange $words 1 3] name pin value
      set iterm [iterm_of $name $pin]
      if {[lindex $words 0] eq "reconnect"} {
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          lappend lost [$old getName]
          lappend touched [$old getName]
        }
        $iterm disconnect
      }
      if {[dict exists $groups $value]} {
        lappend deferred [list $iterm $value]
      } else {
        $iterm connect [net_named $value]
        lappend touched $value
      }
    }
    "" {}
    default {
      error "eco: cannot read the edit '$line'"
    }
  }
}
close $file
puts "eco: [llength $new_cells] new cells, [llength $new_registers] of them registers, [llength $deferred] pins on equal nets"

# Placement of the new cells

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_place {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [centre $inst]
}

# The masks stand where the engine's link_up bus leaves it, each on its
# pin's column one row above the engine's edge. The other new cells keep
# out of the band of the north strip next to the partitions, where the
# buses turn into the partitions' pins and global routing was already at
# its limit before the ECO: a first placement that let them in left 191
# router violations there, all within 10 um of the engine's north-west
# corner. Each drain flop stands just above that band on its mask's
# column, and the rest goes to the middle of what it connects to.
set engine [$block findInst u_engine]
set engine_top [[$engine getBBox] yMax]
set band_top [expr {$engine_top + round(10.0 * $micron)}]
set targets [dict create]
set anchored {}
set masks {}
set beside {}
foreach name $new_registers {
  set output [[[$block findInst $name] findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    set mask [$iterm getInst]
    if {[$mask getName] ni $new_cells || [$mask getName] in $anchored} continue
    foreach input [$mask getITerms] {
      set net [$input getNet]
      if {$net eq "NULL" || ![$input isInputSignal]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] getName] ne "u_engine" || ![string match link_up* [[$driver getMTerm] getName]]} continue
      lassign [iterm_place $driver] x y
      dict set targets [$mask getName] [list $x [expr {$engine_top + $row_height}]]
      dict set targets $name [list $x $band_top]
      lappend anchored [$mask getName] $name
      lappend masks [$mask getName]
    }
  }
}
puts "eco: [llength $anchored] cells placed by the engine's link_up pins"

# A cell on a net of a drain flop (its data mux, the inverter of its
# output, the word select) stands beside the flops it joins. Left to the
# middle of all they connect to, these cells were drawn west towards the
# core access logic, and 128 flop outputs crossed the strip where it is
# fullest, at the engine's west end.
foreach name $new_cells {
  if {$name in $anchored} continue
  set flops {}
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {$other_name ne $name && $other_name in $new_registers && [dict exists $targets $other_name]} {
        lappend flops [dict get $targets $other_name]
      }
    }
  }
  if {[llength $flops]} {
    set x [expr {[tcl::mathop::+ {*}[lmap place $flops { lindex $place 0 }]] / double([llength $flops])}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $flops { lindex $place 1 }]] / double([llength $flops])}]
    dict set targets $name [list $x $y]
    lappend beside $name
  }
}
puts "eco: [llength $beside] cells placed beside the drain flops"
lappend anchored {*}$beside

# the nearest member of a group of equal nets, by its driver
proc nearest_net {names x y} {
  set best ""
  set best_distance 0
  foreach name $names {
    set net [net_named $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [iterm_place $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc neighbours {inst} {
  global targets deferred
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      set name [[$other getInst] getName]
      if {[dict exists $targets $name]} {
        lappend places [dict get $targets $name]
      } elseif {[[$other getInst] getPlacementStatus] ne "NONE"} {
        lappend places [iterm_place $other]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $places
}

set free [lmap name $new_cells { if {$name in $anchored} continue; set name }]
for {set round 0} {$round < 12} {incr round} {
  foreach name $free {
    set places [neighbours [$block findInst $name]]
    if {![llength $places]} continue
    set x 0.0
    set y 0.0
    foreach place $places {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    dict set targets $name [list [expr {$x / [llength $places]}] [expr {max($band_top, $y / [llength $places])}]]
  }
  # each pin on a group takes the nearest of the equal nets, once the
  # cells have first places
  if {$round == 3 || $round == 8} {
    foreach entry $deferred {
      lassign $entry iterm group
      set name [[$iterm getInst] getName]
      lassign [dict get $targets $name] x y
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [nearest_net [dict get $groups $group] $x $y]
    }
  }
}
foreach entry $deferred {
  lappend touched [[[lindex $entry 0] getNet] getName]
}
foreach name $new_cells {
  if {![dict exists $targets $name]} {
    error "eco: no place found for $name"
  }
  lassign [dict get $targets $name] x y
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Legalising moves only the given cells: the rest is locked meanwhile.
proc legalise {names} {
  foreach name $names {
    set movable($name) 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists movable([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The masks first, then the rest with the band next to the partitions
# blocked, so that legalising cannot push them into it.
legalise $masks
set die [$block getDieArea]
set band [odb::dbBlockage_create $block [$die xMin] $engine_top [$die xMax] $band_top]
legalise [lmap name $new_cells { if {$name in $masks} continue; set name }]
set moved 0.0
foreach name $new_cells {
  lassign [dict get $targets $name] x y
  lassign [centre [$block findInst $name]] cx cy
  set moved [expr {max($moved, (abs($cx - $x) + abs($cy - $y)) / double($micron))}]
}
puts [format "eco: largest move in legalising %.1f um" $moved]

# Clock: each new flop joins a leaf under the trunk's taps, the nearest
# once each flop already added to a leaf counts as 2 um more of wire, so
# that the new load is shared out. Leaves behind the AXI clock mux are left
# out, and no leaf takes more flops than the largest that the tree builder
# made at the top.
set leaves {}
set leaf_limit 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_*clock_tap_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
  lappend leaves $net
  set added([$net getName]) 0
  set leaf_limit [expr {max($leaf_limit, [$net getITermCount] - 1)}]
}
foreach name $new_registers {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set best ""
  foreach net $leaves {
    if {[$net getITermCount] - 1 >= $leaf_limit} continue
    lassign [iterm_place [$net getFirstOutput]] dx dy
    set cost [expr {(abs($dx - $x) + abs($dy - $y)) / double($micron) + 2.0 * $added([$net getName])}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf left for $name"
  }
  [$inst findITerm CLK] connect $best
  incr added([$best getName])
  lappend touched [$best getName]
}
set file [open $out_dir/reports/eco_clock_leaves.txt w]
foreach net $leaves {
  if {$added([$net getName])} {
    puts $file [format "%-48s %3d flops added, %3d in all" [$net getName] $added([$net getName]) [expr {[$net getITermCount] - 1}]]
  }
}
close $file

# Scan enable from the nearest scan flop of the layout
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getName] ni $new_registers} {
    lappend scan_flops [list $inst {*}[centre $inst]]
  }
}
foreach name $new_registers {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set best ""
  foreach entry $scan_flops {
    lassign $entry flop fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set enable [[$best findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  lappend touched [$enable getName]
}

# Scan chains: the new flops are cut by height into equal halves, the lower
# half for the chain whose stripe holds the lower part of the north strip,
# and each half is spliced into its chain between the two neighbours nearest
# to it, in a serpentine of its own.
set ports [dict create]
set chains [dict create]
set chain ""
set file [open $::env(FROZEN_DIR)/scan/chains.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\S+) (\S+) (\S+) (\d+)} $line -> chain scan_in scan_out length]} {
    dict set ports $chain [list $scan_in $scan_out]
    dict set chains $chain {}
  } elseif {[regexp {^  (\S+)} $line -> flop] && $chain ne ""} {
    dict lappend chains $chain $flop
  }
}
close $file

proc chain_height {flops} {
  set total 0.0
  foreach name $flops {
    set total [expr {$total + [lindex [centre [[ord::get_db_block] findInst $name]] 1]}]
  }
  return [expr {$total / [llength $flops]}]
}

set ordered [lsort -real -index 1 [lmap name $new_registers { list $name {*}[lrange [centre [$block findInst $name]] 1 1] }]]
set ordered [lmap entry $ordered { lindex $entry 0 }]
set half [expr {[llength $ordered] / 2}]
set by_height [lsort -real -index 1 [lmap chain [dict keys $chains] { list $chain [chain_height [dict get $chains $chain]] }]]
if {[llength $by_height] != 2} {
  error "eco: the top has [llength $by_height] chains, and the split is made for two"
}
set parts [list [lindex $by_height 0 0] [lrange $ordered 0 [expr {$half - 1}]] \
                [lindex $by_height 1 0] [lrange $ordered $half end]]

foreach {chain members} $parts {
  set flops [dict get $chains $chain]
  lassign {0.0 0.0} mx my
  foreach name $members {
    lassign [centre [$block findInst $name]] x y
    set mx [expr {$mx + $x / [llength $members]}]
    set my [expr {$my + $y / [llength $members]}]
  }

  # the link of the chain nearest to the new flops
  set best -1
  for {set i 0} {$i < [llength $flops] - 1} {incr i} {
    lassign [centre [$block findInst [lindex $flops $i]]] ax ay
    lassign [centre [$block findInst [lindex $flops [expr {$i + 1}]]]] bx by
    set distance [expr {abs($ax - $mx) + abs($ay - $my) + abs($bx - $mx) + abs($by - $my)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }

  # serpentine across the new flops in bands of two rows, starting at the
  # end nearer the link's first flop
  set rows [dict create]
  foreach name $members {
    lassign [centre [$block findInst $name]] x y
    dict lappend rows [expr {int($y / (2 * $row_height))}] [list $name $x]
  }
  set order {}
  set forward [expr {[lindex [centre [$block findInst [lindex $flops $best]]] 0] < $mx}]
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}[lmap entry $row { lindex $entry 0 }]
    set forward [expr {!$forward}]
  }

  set after [$block findInst [lindex $flops [expr {$best + 1}]]]
  set previous [[[$block findInst [lindex $flops $best]] findITerm QN] getNet]
  lappend touched [$previous getName]
  foreach name $order {
    [[$block findInst $name] findITerm SI] connect $previous
    set previous [[[$block findInst $name] findITerm QN] getNet]
  }
  set scan_input [$after findITerm SI]
  $scan_input disconnect
  $scan_input connect $previous
  lappend touched [$previous getName]

  set flops [concat [lrange $flops 0 $best] $order [lrange $flops [expr {$best + 1}] end]]
  dict set chains $chain $flops
  puts "eco: chain $chain takes [llength $order] flops after [lindex $flops $best], now [llength $flops]"
}

set list_file [open $out_dir/scan/chains.txt w]
puts $list_file "# $level scan chains after the ECO, written by flow/eco_place.tcl"
puts $list_file "# chain scan_in scan_out length, then the flops from scan_in to scan_out"
dict for {chain flops} $chains {
  lassign [dict get $ports $chain] scan_in scan_out
  puts $list_file "chain $chain $scan_in $scan_out [llength $flops]"
  foreach name $flops {
    puts $list_file "  $name"
  }
}
close $list_file

# Sweep: gates whose outputs drive nothing any more, back along their inputs
set removed {}
set queue $lost
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net getBTermCount] || [$net getSigType] ne "SIGNAL"} continue
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend queue [$input getName]
      lappend touched [$input getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] gates left without loads removed"
set file [open $out_dir/reports/eco_removed.txt w]
puts $file [join $removed \n]
close $file

# Repair of the new logic alone, which synthesis left unbuffered. Every
# cell that the ECO did not add, and every net that it left alone or that
# carries a clock, is under dont_touch meanwhile, and no cell is moved, so
# that the repair can neither move nor change the frozen layout.
foreach name $new_cells {
  set is_new($name) 1
}
foreach name $touched {
  set is_touched($name) 1
}
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match eco_net_* $name] || ([info exists is_touched($name)] && [$net getSigType] eq "SIGNAL"
      && ![string match clknet_* $name])} continue
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set frozen_locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_new([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend frozen_locked $inst
  }
}
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}

estimate_parasitics -placement
set stage eco_placed
source flow/report_corners.tcl
set ::flu_mode shift
read_sdc $::env(SDC_FILE)
report_checks -path_delay min -group_path_count 5 -through [get_pins -of_objects [get_cells $new_registers] -filter "name == SI"] \
  -format full_clock_expanded -digits 1 > $out_dir/reports/eco_placed_scan_hold.rpt
set ::flu_mode func
read_sdc $::env(SDC_FILE)

# Hold is repaired on the extracted wires once the new cells are routed,
# since on placement estimates the frozen paths read up to 80 ps worse
# than they are. Setup repair here only reaches the new cells, and stops
# at the frozen paths that it cannot change.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend repair_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}
puts "eco: [llength $repair_cells] cells added by the repair of the new logic"
foreach name $repair_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  if {$y < $band_top} {
    $inst setLocation $x $band_top
  }
}
set new_cells [concat $new_cells $repair_cells]

odb::dbBlockage_destroy $band
legalise $masks
set band [odb::dbBlockage_create $block [$die xMin] $engine_top [$die xMax] $band_top]
legalise [lmap name $new_cells { if {$name in $masks} continue; set name }]
odb::dbBlockage_destroy $band
foreach inst $frozen_locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed lose their wires, and get new global routes.
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires of $rerouted existing nets taken off"
set file [open $out_dir/reports/eco_cells.txt w]
foreach name $new_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $file [format "%-48s %-22s %8.3f %8.3f" $name [[$inst getMaster] getName] [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}
close $file

write_db $out_dir/1_place.odb
write_def $out_dir/1_place.def

global_route -end_incremental
global_connect

estimate_parasitics -global_routing
set stage eco_groute
source flow/report_corners.tcl

# the worst paths through the masks and through all new cells
report_checks -path_delay max -through [get_pins -of_objects [get_cells $masks] -filter "direction == output"] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/reports/eco_masks.rpt
report_checks -path_delay max -group_path_count 5 -through [get_pins -of_objects [get_cells $new_cells] -filter "direction == output"] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/reports/eco_new_cells.rpt
report_checks -path_delay min -group_path_count 5 -through [get_pins -of_objects [get_cells $new_cells] -filter "direction == output"] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out_dir/reports/eco_new_cells.rpt

write_db $out_dir/2_groute.odb
write_def $out_dir/2_groute.def
