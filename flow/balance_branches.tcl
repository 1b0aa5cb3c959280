# Branch balance of the top's clock trunk on the parasitics that are loaded,
# sourced by the global-route stage on its routes and by the balance stage
# on the extracted wires. It measures each branch, moves it to the target
# by delay buffers, legalizes the new ones and leaves the pins whose nets
# changed in touched. The caller wraps it in an incremental global route.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set delay_cell BUFx2_ASAP7_75t_L
set partitions $::env(BLOCKS)

# The first buffer of a sink's branch: the tap of a group of the top's
# registers, or the feed of a partition or of the AXI domain, found by
# walking up the clock buffers from the sink.
proc branch_head {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match clock_tap_* $name] || ([string match clock_feed_* $name] && ![string match *_repeater_* $name])} {
      return $inst
    }
    # through a buffer, a clock gate, or the test clock mux to its feed
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL" && [string match u_axi_clock_mux.* $name]} {
      set feeds [lsearch -all -inline -glob [lmap i [[ord::get_db_block] getInsts] { $i getName }] clock_feed_axi*]
      set feeds [lsearch -all -inline -not -glob $feeds *_repeater_*]
      if {[llength $feeds] != 1} { return "" }
      return [[ord::get_db_block] findInst [lindex $feeds 0]]
    }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# delay buffers right ahead of a head, nearest first
proc delay_chain {head} {
  set chain {}
  set inst $head
  while 1 {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match clock_delay_* [$inst getName]]} break
    lappend chain $inst
  }
  return $chain
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# branches: head instance name -> {kind sinks}
set insertion [dict create]
foreach name $partitions {
  set file [open $::env(BUILD)/$name/abstract/insertion_SS.txt]
  dict set insertion $name [string trim [read $file]]
  close $file
}
proc find_branches {} {
  global block partitions
  set branches [dict create]
  foreach pin [concat [all_registers -clock clk -clock_pins] [all_registers -clock aclk -clock_pins]] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] getName] in $partitions} continue
    set head [branch_head [$block findITerm [get_full_name $pin]]]
    if {$head eq ""} {
      error "clock balance: no branch head above [get_full_name $pin]"
    }
    dict lappend branches [$head getName] $pin
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} continue
    set iterm [$inst findITerm clk]
    set head [branch_head $iterm]
    if {$head eq ""} {
      error "clock balance: no branch head above [$inst getName]/clk"
    }
    dict lappend branches [$head getName] [pin_of $iterm]
  }
  return $branches
}

proc branch_arrival {pins} {
  global block insertion
  set inst [$block findInst [get_full_name [get_cells -of_objects [lindex $pins 0]]]]
  set master [[$inst getMaster] getName]
  if {[dict exists $insertion $master]} {
    return [expr {[mean_arrival $pins] + [dict get $insertion $master]}]
  }
  return [mean_arrival $pins]
}

proc report_branches {branches title} {
  global out_dir
  set file [open $out_dir/balance/$title.txt w]
  set values {}
  dict for {head pins} $branches {
    set arrival [branch_arrival $pins]
    lappend values $arrival
    set line [format "%-40s %5d sinks  %3d delay buffers  late arrival SS %6.1f ps" \
      $head [llength $pins] [llength [delay_chain [[ord::get_db_block] findInst $head]]] $arrival]
    puts $file $line
    puts "$title: $line"
  }
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts $file [format "spread %.1f ps" $spread]
  puts [format "$title: spread of the branches %.1f ps" $spread]
  close $file
  return $spread
}

# The top's clock gates hang in the local trees below the taps, and each
# gate and the subtree below it add to its registers' arrival: in release
# 1.2 the gated groups came 76 to 80 ps after the free registers of their
# own branch at SS. Each gate's clock pin is therefore moved up its branch
# to the net whose arrival leaves its registers nearest the mean of the
# branch's free registers.
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A" && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pins {*}[registers_below [$output getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [pin_of $iterm]
    }
  }
  return $pins
}

set gate_touched {}
set gated_pins {}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    lappend gated_pins {*}[registers_below [[$inst findITerm GCLK] getNet]]
  }
}
set gated_names [lmap pin $gated_pins { get_full_name $pin }]
dict for {head pins} [find_branches] {
  set free {}
  foreach pin $pins {
    if {[get_full_name $pin] ni $gated_names} {
      lappend free $pin
    }
  }
  if {![llength $free]} continue
  set free_mean [mean_arrival $free]
  foreach inst $gates {
    set clock_pin [$inst findITerm CLK]
    set gate_head [branch_head $clock_pin]
    if {$gate_head eq "" || [$gate_head getName] ne $head} continue
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    if {![llength $registers]} continue
    set excess [expr {[mean_arrival $registers] - $free_mean}]
    set now [get_property [pin_of $clock_pin] arrival_max_rise]
    set aim [expr {$now - $excess}]
    set best_net [$clock_pin getNet]
    set best_error [expr {abs($excess)}]
    set net $best_net
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set arrival [get_property [pin_of $driver] arrival_max_rise]
      if {abs($arrival - $aim) < $best_error} {
        set best_net $net
        set best_error [expr {abs($arrival - $aim)}]
      }
      # The gate stays in its own branch: the head's output is the highest
      # net it may hang on, or the branch loses it and the balance below
      # finds no head above its registers.
      if {[$driver getInst] eq $gate_head} break
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
    set old_net [$clock_pin getNet]
    puts [format "clock balance: %s, %d registers %.1f ps after the free ones of %s, clock from %s" \
      [$inst getName] [llength $registers] $excess $head [$best_net getName]]
    if {$best_net ne $old_net && $excess > 0} {
      $clock_pin disconnect
      $clock_pin connect $best_net
      lappend gate_touched {*}[$old_net getITerms] {*}[$best_net getITerms]
    }
  }
}

set branches [find_branches]
if {[dict size $branches] < 3} {
  error "clock balance: only [dict size $branches] branches found"
}
set before [report_branches $branches ${balance_stage}_before]

# The target: the earliest arrival that every branch can reach by taking off
# its own delay buffers. The AXI domain runs on aclk in the functional modes,
# and its crossings with clk were closed on the trunk's arrival for it, which
# the balance keeps: taken 19 ps earlier to the target, the clk to aclk
# read-data paths missed setup by 25 ps.
set target 0.0
set plan [dict create]
dict for {head pins} $branches {
  if {[string match clock_feed_axi* $head]} continue
  set arrival [branch_arrival $pins]
  set removable 0.0
  set delays {}
  foreach inst [delay_chain [$block findInst $head]] {
    set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] \
                   - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    lappend delays [list $inst $delay]
    set removable [expr {$removable + $delay}]
  }
  dict set plan $head [list $arrival $delays]
  set target [expr {max($target, $arrival - $removable)}]
}
puts [format "clock balance: target %.1f ps at SS" $target]

# A delay buffer added ahead of a head adds about what one of the chain's
# own adds; 17 ps at SS where the branch has none.
set added {}
set removed {}
dict for {head entry} $plan {
  lassign $entry arrival delays
  set excess [expr {$arrival - $target}]
  foreach item $delays {
    lassign $item inst delay
    if {$excess < $delay / 2} break
    lappend removed [$inst getName]
    set excess [expr {$excess - $delay}]
  }
  set step 17.0
  if {[llength $delays]} {
    set step [expr {[tcl::mathop::+ {*}[lmap item $delays { lindex $item 1 }]] / [llength $delays]}]
  }
  while {-$excess >= $step / 2} {
    lappend added $head
    set excess [expr {$excess + $step}]
  }
}
puts "clock balance: [llength $removed] delay buffers to take off, [llength $added] to add"

# Legalising moves only the new buffers: the rest is locked meanwhile.

set touched $gate_touched
foreach name $removed {
  set inst [$block findInst $name]
  foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm Y] getNet] getITerms]] {
    if {[[$iterm getInst] getName] ni $removed} {
      lappend touched $iterm
    }
  }
}
if {[llength $removed]} {
  if {[llength [get_cells $removed]] != [llength $removed]} {
    error "clock balance: a delay buffer to take off is missing"
  }
  remove_buffers {*}$removed
}
set index 0
foreach head $added {
  set inst [$block findInst $head]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $head/A] \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name clock_delay_${balance_stage}_$index -net_name clock_delay_${balance_stage}_net_$index
  incr index
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  foreach iterm [concat [[[[$driver getInst] findITerm A] getNet] getITerms] [[$driver getNet] getITerms]] {
    lappend touched $iterm
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_delay_${balance_stage}_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
