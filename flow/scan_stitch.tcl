# Scan chains stitched by location after the first global placement. The
# flops are cut into one stripe a chain, square to the edge that holds the
# chains' ports and in the order of the ports along it. Each chain runs away
# from the edge through one half of its stripe and back through the other,
# so that it starts and ends near its ports. Within each half the flops of
# one clock branch (one clock gate, or the free tree) follow each other in
# bands, and the branches follow each other by their distance from the edge.
source flow/setup.tcl
read_db $out_dir/4_gpl.odb

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set first_chain $::env(SCAN_CHAIN_BASE)
set band [expr {8 * [$block getDbUnitsPerMicron]}]
file mkdir $out_dir/scan

# Places are taken as (along the port edge, towards the port edge), so that
# one walk serves every edge.
proc edge_frame {x y edge} {
  switch $edge {
    top    { list $x $y }
    bottom { list $x [expr {-$y}] }
    left   { list $y [expr {-$x}] }
    right  { list $y $x }
  }
}

proc centre {inst edge} {
  set box [$inst getBBox]
  edge_frame [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $edge
}

# serpentine through one half stripe, in bands away from the port edge or back
proc serpentine {flops away band} {
  set bands {}
  foreach flop $flops {
    lassign $flop inst along towards
    dict lappend bands [expr {int(floor($towards / $band))}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$away} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  return $order
}

# A shift path between two clock branches sees their skew and the
# derates of both branches below the point where they part, and in release
# 1.2 such paths held 3,357 of the pipe's 3,402 hold buffers on scan inputs,
# against 3 on 1,663 paths between flops of one leaf. So each branch's flops
# are kept together, the branches taken in turn away from the edge or back.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

proc by_branch {flops away band} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set keyed {}
  dict for {branch members} $groups {
    set total 0.0
    foreach flop $members {
      set total [expr {$total + [lindex $flop 2]}]
    }
    lappend keyed [list $branch [expr {$total / [llength $members]}]]
  }
  set keyed [lsort -real -index 1 $keyed]
  if {$away} {
    set keyed [lreverse $keyed]
  }
  set order {}
  set direction $away
  foreach entry $keyed {
    lappend order {*}[serpentine [dict get $groups [lindex $entry 0]] $direction $band]
    set direction [expr {!$direction}]
  }
  return $order
}

# A chain must not end on a synchronizer's first stage (the meta register of
# the two-flop wrapper), because the crossing check then sees the scan path
# as a second reader of the metastable node.
proc first_stage {inst} {
  regexp {(^|\.)meta(\$|\[|$)} [$inst getName]
}

# the edge of the chains' ports
set die [$block getDieArea]
set pin [lindex [[$block findBTerm "scan_in\[$first_chain\]"] getBPins] 0]
set pin_box [$pin getBBox]
set gaps [list \
  top [expr {[$die yMax] - [$pin_box yMax]}] \
  bottom [expr {[$pin_box yMin] - [$die yMin]}] \
  left [expr {[$pin_box xMin] - [$die xMin]}] \
  right [expr {[$die xMax] - [$pin_box xMax]}]]
set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst $edge] [clock_branch $inst]]
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  error "$total scan flops for $chain_count chains"
}

# chains in the order of their input ports along the edge
set ports {}
for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  lappend ports [list $chain [lindex [edge_frame [$box xMin] [$box yMin] $edge] 0]]
}
set ports [lsort -real -index 1 $ports]

set flops [lsort -real -index 1 $flops]
set list_file [open $out_dir/scan/chains.txt w]
puts $list_file "# $level scan chains, written by flow/scan_stitch.tcl"
puts $list_file "# chain scan_in scan_out length, then the flops from scan_in to scan_out"
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set start 0
set stripe 0
foreach entry $ports {
  set chain [lindex $entry 0]
  set length [expr {($total - $start) / ($chain_count - $stripe)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  incr stripe

  set alongs [lmap flop $members { lindex $flop 1 }]
  set middle [lindex [lsort -real $alongs] [expr {[llength $alongs] / 2}]]
  set outward {}
  set inward {}
  foreach flop $members {
    if {[lindex $flop 1] < $middle} {
      lappend outward $flop
    } else {
      lappend inward $flop
    }
  }
  set order [concat [by_branch $outward 1 $band] [by_branch $inward 0 $band]]
  set changes 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[lindex $order $index 3] ne [lindex $order $index-1 3]} {
      incr changes
    }
  }
  set order [lmap flop $order { lindex $flop 0 }]

  # move a first stage off the end
  set last [expr {[llength $order] - 1}]
  for {set back $last} {$back > 0 && [first_stage [lindex $order $back]]} {incr back -1} {}
  if {$back != $last} {
    set keep [lindex $order $back]
    set order [lreplace $order $back $back]
    lappend order $keep
  }

  # scan_in to the first SI, each QN to the next SI
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $scan_in
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The last QN reaches scan_out through an AND with scan_en, so that the
  # port stays 0 outside shift as the RTL has it. Straight from the last flop
  # it was unknown after reset wherever that flop has no reset.
  set last_flop [lindex $order end]
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  $gate setLocation {*}[$last_flop getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $previous
  set previous [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm Y] connect $previous

  # The gate takes the place of the constant that drove scan_out. A port
  # buffer in between is kept.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$scan_out getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set constant [$input getNet]
    $input connect $previous
  } else {
    set constant [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
  }
  foreach iterm [$constant getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [$constant getITermCount] == 1} {
      odb::dbInst_destroy $inst
    }
  }

  puts $list_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach inst $order {
    puts $list_file "  [$inst getName]"
  }
  puts "chain $chain: [llength $order] flops, $changes changes of clock branch"
}
close $list_file

# remove nets that the constants left without loads
foreach net [$block getNets] {
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
  }
}

write_db $out_dir/5_stitch.odb
write_def $out_dir/5_stitch.def
