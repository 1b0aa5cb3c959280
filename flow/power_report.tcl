# Power of the top and its routed partitions from the activity of one run, TT corner
set platform $::env(PLATFORM_DIR)
set out_dir $::env(POWER_OUT)
set saif $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)
set min_annotated $::env(POWER_MIN_ANNOTATED)

# typical libraries
foreach vt {L SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# netlists and typical parasitics of each level, the partitions under the top
set pipes {u_pipe0 u_pipe1 u_pipe2 u_pipe3}
read_verilog $::env(POWER_TOP_V)
read_verilog $::env(POWER_PIPE_V)
read_verilog $::env(POWER_ENGINE_V)
link_design flu_top
read_spef $::env(POWER_TOP_SPEF)
foreach pipe $pipes {
  read_spef -path $pipe $::env(POWER_PIPE_SPEF)
}
read_spef -path u_engine $::env(POWER_ENGINE_SPEF)

# Functional constraints of the top give the clocks and the port loads and
# drivers. The clock network is told apart from the rest through them.
set ::flu_mode func
set ::clock_tree_built 1
read_sdc constraints/flu_top.sdc
set_propagated_clock [all_clocks]

read_saif -scope $scope $saif

# nets that the parasitics missed
with_output_to_variable parasitics { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $parasitics -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $parasitics -> partial]} {
  puts "POWER_FAIL top: no parasitic annotation report"
  set unannotated -1
  set partial -1
}
puts "POWER_PARASITICS $unannotated $partial"
report_parasitic_annotation -report_unannotated > $out_dir/parasitics.txt

# Every leaf pin on a net must have its activity from the run. A pin that
# the SAIF missed would get the timer's default activity, so their share is
# held to a limit and they are listed. On the root clock's own pins the
# timer keeps the clock's activity from the constraints, which the run
# matches, and those are counted apart.
proc level_of {name} {
  if {[regexp {^(u_pipe[0-3]|u_engine)/} $name -> level]} {
    return $level
  }
  return top
}
set levels [concat top $pipes u_engine]
foreach level $levels {
  set pins($level) 0
  set missed($level) 0
  set clocked($level) 0
}
set missed_file [open $out_dir/unannotated.txt w]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# instance power, grouped as the timer's report_power groups it
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tlevel\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach group {clock register combinational macro} {
  foreach level $levels {
    foreach part {internal switching leakage total} {
      set sum($level,$group,$part) 0.0
    }
  }
}
foreach inst [get_cells -hierarchical *] {
  set liberty [$inst liberty_cell]
  if {$liberty eq "NULL"} continue
  set name [get_full_name $inst]
  set level [level_of $name]
  set cell [get_property $inst ref_name]

  set clock_outputs 0
  set outputs 0
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins($level)
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "clock"} {
      incr clocked($level)
    } elseif {$origin ni {user saif vcd}} {
      incr missed($level)
      puts $missed_file [get_full_name $pin]
    }
    if {[get_property $pin direction] eq "output"} {
      incr outputs
      if {[llength [get_property $pin clocks]]} {
        incr clock_outputs
      }
    }
  }

  if {[string match fake* $cell]} {
    set group macro
  } elseif {$outputs > 0 && $clock_outputs == $outputs} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group register
  } else {
    set group combinational
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name $cell $level $group {*}$power] \t]
  foreach part {internal switching leakage total} value $power {
    set sum($level,$group,$part) [expr {$sum($level,$group,$part) + $value}]
  }
}
close $table
close $missed_file

# one line for each level, group and part, in watts
foreach level $levels {
  puts [format "POWER_PINS %s %d %d %d" $level $pins($level) $missed($level) $clocked($level)]
  foreach group {clock register combinational macro} {
    puts [format "POWER_GROUP %s %s %.6e %.6e %.6e %.6e" $level $group \
      $sum($level,$group,internal) $sum($level,$group,switching) \
      $sum($level,$group,leakage) $sum($level,$group,total)]
  }
}

# A level without annotated pins means a wrong scope or a renamed netlist.
foreach level $levels {
  set share [expr {$pins($level) ? double($pins($level) - $missed($level)) / $pins($level) : 0.0}]
  if {$share < $min_annotated} {
    puts [format "POWER_FAIL %s: %.2f%% of %d pins annotated from %s, below %.2f%%" \
      $level [expr {100.0 * $share}] $pins($level) $saif [expr {100.0 * $min_annotated}]]
  }
}
puts POWER_DONE
