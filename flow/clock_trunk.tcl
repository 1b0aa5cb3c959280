# Clock trunk of the top, sourced by the clock tree stage. The top's registers
# sit in thin strips along the south and north edges and in the channels, with
# the partitions in between, and the tree builder alone ran its branches back
# and forth across the die (323 to 423 ps at SS). So the trunk is laid by
# hand: a root at the clock pin, one column in each channel with a south tap
# and a riser to a north tap, and a feed for each partition's clock pin and
# for the test clock of the AXI domain. The tree builder then grows the local
# trees under the taps, and the branches are balanced by delay buffers so
# that every register, those inside the partitions included, is clocked at
# the same late arrival at SS.
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set trunk_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Buffer the given loads from their net and return the new buffer. A load
# farther than 90 um from the buffer first gets repeaters on the way, since
# a long clock wire on this kit is slow (173 um cost 100 ps at SS).
proc feed {pins x y cell name} {
  set block [ord::get_db_block]
  set near {}
  foreach pin $pins {
    set box [[$block findITerm [get_full_name $pin]] getBBox]
    set load_x [um [$box xCenter]]
    set load_y [um [$box yCenter]]
    set step 0
    while {abs($load_x - $x) + abs($load_y - $y) > 90.0} {
      set along [expr {min(90.0, abs($load_x - $x))}]
      set load_x [expr {$load_x + ($x > $load_x ? $along : -$along)}]
      set up [expr {min(90.0 - $along, abs($load_y - $y))}]
      set load_y [expr {$load_y + ($y > $load_y ? $up : -$up)}]
      set pin [input_pin [feed_here $pin $load_x $load_y $cell ${name}_repeater_$step]]
      incr step
    }
    lappend near $pin
  }
  return [feed_here $near $x $y $cell $name]
}

proc feed_here {pins x y cell name} {
  set block [ord::get_db_block]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  set net [[$block findITerm [get_full_name [lindex $pins 0]]] getNet]
  return [[$net getFirstOutput] getInst]
}

proc input_pin {inst} {
  return [get_pins [$inst getName]/A]
}

# The stations' regions served placement. Left in place, they push every
# clock buffer in the south strip out to their edges, so they go now.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# partitions, strips and channels
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    lappend blocks $inst
  }
}
set blocks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $blocks]
set blocks_bottom [um [tcl::mathfunc::min {*}[lmap inst $blocks { [$inst getBBox] yMin }]]]
set blocks_top [um [tcl::mathfunc::max {*}[lmap inst $blocks { [$inst getBBox] yMax }]]]
set south_y [expr {$blocks_bottom / 2}]
set north_y [expr {($blocks_top + [um [$die yMax]]) / 2}]
set channels {}
foreach left [lrange $blocks 0 end-1] right [lrange $blocks 1 end] {
  lappend channels [expr {([um [[$left getBBox] xMax]] + [um [[$right getBBox] xMin]]) / 2}]
}

proc nearest_channel {x} {
  global channels
  set best 0
  foreach channel $channels index [lsearch -all $channels *] {
    if {abs($x - $channel) < abs($x - [lindex $channels $best])} {
      set best $index
    }
  }
  return $best
}

# sinks of the core clock, by branch
set clock_net [[$block findBTerm clk] getNet]
set groups [dict create]
set block_pins [dict create]
set test_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  if {[[$inst getMaster] getName] in $partitions} {
    dict set block_pins [$inst getName] $pin
    continue
  }
  if {[string match u_axi_clock_mux.* [$inst getName]]} {
    lappend test_pins $pin
    continue
  }
  lassign [$inst getLocation] x y
  set side [expr {[um $y] < [um [$die yMax]] / 2 ? "south" : "north"}]
  dict lappend groups "${side}_[nearest_channel [um $x]]" $pin
}

# taps, risers and feeds
set column_loads [dict create]
set taps [dict create]
dict for {name pins} $groups {
  lassign [split $name _] side column
  set x [lindex $channels $column]
  if {$side eq "south"} {
    set tap [feed_here $pins $x $south_y $trunk_cell clock_tap_$name]
    dict set taps $name $tap
    dict lappend column_loads $column [input_pin $tap]
  } else {
    set tap [feed_here $pins $x $north_y $trunk_cell clock_tap_$name]
    dict set taps $name $tap
    dict lappend column_loads north_$column [input_pin $tap]
  }
}
set branches [dict create]
set root_loads {}
dict for {name pin} $block_pins {
  set box [[$block findITerm [get_full_name $pin]] getBBox]
  set x [um [$box xCenter]]
  if {[um [$box yCenter]] < [um [$die yMax]] / 2} {
    set buffer [feed $pin $x $south_y $trunk_cell clock_feed_$name]
    lappend root_loads [input_pin $buffer]
  } else {
    set buffer [feed $pin $x $north_y $trunk_cell clock_feed_$name]
    dict lappend column_loads north_[nearest_channel $x] [input_pin $buffer]
  }
  dict set branches $name $buffer
}

# The test clock of the AXI domain comes off the nearest riser. It reaches
# the AXI registers through the mux and their own tree, later than the
# other branches, so it sets no target. It counts only in the test modes,
# where the hold repair of the shift and capture modes takes up the
# difference.
if {[llength $test_pins]} {
  lassign [[[$block findITerm [get_full_name [lindex $test_pins 0]]] getInst] getLocation] x y
  set buffer [feed $test_pins [um $x] [um $y] $trunk_cell clock_feed_test]
  dict lappend column_loads north_[nearest_channel [um $x]] [input_pin $buffer]
  dict set branches test $buffer
}

# The north loads of each column hang on a riser up its channel.
foreach column [lsearch -all -inline -glob [dict keys $column_loads] north_*] {
  set index [string range $column 6 end]
  set x [lindex $channels $index]
  set riser [feed [dict get $column_loads $column] $x [expr {$north_y - 2.0}] $trunk_cell clock_riser_$index]
  dict lappend column_loads $index [input_pin $riser]
  dict unset column_loads $column
}

dict for {column loads} $column_loads {
  set x [lindex $channels $column]
  lappend root_loads [input_pin [feed $loads $x $south_y $trunk_cell clock_column_$column]]
}
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
feed $root_loads [um [$clock_box xCenter]] $south_y BUFx16f_ASAP7_75t_L clock_root

# The AXI clock gets a buffer at the test clock mux, whose output net is then
# a tree of its own.
set axi_net [[$block findBTerm aclk] getNet]
set mux [[lindex [$axi_net getITerms] 0] getInst]
set axi_pins [lmap iterm [$axi_net getITerms] { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
lassign [$mux getLocation] x y
dict set branches axi [feed $axi_pins [um $x] [um $y] $trunk_cell clock_feed_axi]

# aclk enters at the west edge, away from the mux, and with the gated AXI
# registers placed the wire from its pin to the first delay buffer had
# 357 ps of slew at SS. A buffer at the pin drives the way to the feed.
set axi_port [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
feed [input_pin [dict get $branches axi]] [um [$axi_port xCenter]] [um [$axi_port yCenter]] $trunk_cell clock_port_axi
set axi_domain [[$mux findITerm Y] getNet]
set axi_registers [lmap iterm [$axi_domain getITerms] { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
set axi_registers [lsearch -all -inline -not $axi_registers [get_pins [$mux getName]/Y]]

# Gated clocks get a tree only where their nets are listed, with the
# domain that drives their gate.
set gated_core {}
set gated_axi {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  if {[[$inst findITerm CLK] getNet] eq $axi_domain} {
    lappend gated_axi [$gated getName]
  } else {
    lappend gated_core [$gated getName]
  }
}
puts "clock gates: [llength $gated_core] on the core clock, [llength $gated_axi] on the AXI clock"

# local trees under the taps and the mux
set tree_nets [lmap tap [dict values $taps] { [[$tap findITerm Y] getNet] getName }]
clock_tree_synthesis -clk_nets [concat $tree_nets $gated_core] -max_skew 30 -max_slew 60

# The AXI domain's tree is built flat, with large clusters, since in test
# mode its clock comes the long way through the mux and each level of the
# tree adds to the lead of the other registers.
clock_tree_synthesis -clk_nets [concat [$axi_domain getName] $gated_axi] -max_skew 30 -max_slew 60 \
  -sink_clustering_size 32 -sink_clustering_max_diameter 80
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Balance. A branch's arrival is the mean late arrival at SS at its
# registers, and for a partition that at its pin plus the partition's own
# insertion. Branches earlier than the latest by a delay buffer or more
# (about 20 ps) get such buffers ahead of their first buffer.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set insertion [dict create]
foreach name $partitions {
  set file [open $::env(BUILD)/$name/abstract/insertion_SS.txt]
  dict set insertion $name [string trim [read $file]]
  close $file
}
set test_input [get_pins [$mux getName]/A2]
set axi_input [get_pins [$mux getName]/B2]

proc branch_arrivals {} {
  global groups taps branches block_pins insertion axi_registers test_input axi_input block
  set arrivals [dict create]
  dict for {name pins} $groups {
    dict set arrivals $name [list [dict get $taps $name] [mean_arrival $pins]]
  }
  dict for {name pin} $block_pins {
    set master [[[$block findInst $name] getMaster] getName]
    dict set arrivals $name [list [dict get $branches $name] [expr {[mean_arrival $pin] + [dict get $insertion $master]}]]
  }
  set axi [mean_arrival $axi_registers]
  dict set arrivals axi [list [dict get $branches axi] $axi]
  set behind_mux [expr {$axi - [mean_arrival $axi_input]}]
  dict set arrivals test [list [dict get $branches test] [expr {[mean_arrival $test_input] + $behind_mux}]]
  return $arrivals
}

set added 0
for {set round 0} {$round < 30} {incr round} {
  set arrivals [branch_arrivals]
  set latest [tcl::mathfunc::max {*}[lmap {name entry} [dict remove $arrivals test] { lindex $entry 1 }]]
  set short 0
  puts "round $round: [join [lmap {name entry} $arrivals { format %s=%.0f $name [lindex $entry 1] }]]"
  dict for {name entry} $arrivals {
    lassign $entry first arrival
    set deficit [expr {$latest - $arrival}]
    if {$deficit < 20.0} continue
    incr short
    lassign [$first getLocation] x y
    set count [expr {int($deficit / 20.0)}]
    for {set index 0} {$index < $count} {incr index} {
      feed [input_pin $first] [um $x] [um $y] $delay_cell clock_delay_${name}_$added
      incr added
    }
  }
  if {!$short} break
  detailed_placement
  estimate_parasitics -placement
}
puts "clock trunk: $added delay buffers in $round rounds"
dict for {name entry} [branch_arrivals] {
  puts [format "branch %-12s late arrival %6.1f ps" $name [lindex $entry 1]]
}
