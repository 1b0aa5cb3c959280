# Flat timing of the top with its routed partitions, one corner and mode a session
set platform $::env(PLATFORM_DIR)
set flat_dir $::env(FLAT_DIR)
set views $::env(FLAT_VIEWS)
set corner $::env(CORNER)
set mode $::env(FLU_MODE)

# libraries of the corner
foreach vt {L SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Netlists and wires of each level as the sign-off runs wrote them, the
# partitions under the top
set pipes {u_pipe0 u_pipe1 u_pipe2 u_pipe3}
set partitions [concat $pipes u_engine]
foreach level {flu_pipe flu_engine flu_top} {
  read_verilog $views/$level/layout/final.v
}
link_design flu_top
read_spef $views/flu_top/parasitics/$corner.spef
foreach pipe $pipes {
  read_spef -path $pipe $views/flu_pipe/parasitics/$corner.spef
}
read_spef -path u_engine $views/flu_engine/parasitics/$corner.spef

# constraints of the top, on the built trees
set ::flu_mode $mode
set ::clock_tree_built 1
read_sdc constraints/flu_top.sdc
set_propagated_clock [all_clocks]

# A bad input of flat-timing-bad changes the timing once the constraints are in.
set fault ""
if {[info exists ::env(FLAT_FAULT)]} {
  set fault $::env(FLAT_FAULT)
  source $fault
}

# boundary pins and the top's own start and end points
proc boundary_pins {instances direction} {
  get_pins -of_objects [get_cells $instances] -filter "direction == $direction"
}
proc outside_partitions {pins} {
  lmap pin $pins {
    if {[regexp {^u_(pipe[0-3]|engine)/} [get_full_name $pin]]} continue
    set pin
  }
}
set top_starts [concat [all_inputs] [outside_partitions [all_registers -clock_pins]]]
set top_ends [concat [all_outputs] [outside_partitions [all_registers -data_pins]]]

# sections: name, what they hold, path options
set sections [list \
  design           "every path of the design" {} \
  top_to_partition "from a top register or input port into a partition" \
    [list -from $top_starts -through [boundary_pins $partitions input]] \
  partition_to_top "out of a partition to a top register or output port" \
    [list -through [boundary_pins $partitions output] -to $top_ends] \
  engine_to_pipe   "out of the engine into a pipe" \
    [list -through [boundary_pins u_engine output] -through [boundary_pins $pipes input]] \
  pipe_to_engine   "out of a pipe into the engine" \
    [list -through [boundary_pins $pipes output] -through [boundary_pins u_engine input]]]

# Worst setup and hold path of each section. An empty section stops the run,
# because a missing boundary would otherwise pass unseen.
set slack_rows {}
foreach {name scope options} $sections {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "flat timing $corner $mode: no $check path in section $name"
    }
    set worst [lindex $ends 0]
    lappend slack_rows [list $name $check [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}

# Late clock arrival at the registers of each level. Macros are left out,
# since their clock pins are balanced with the registers around them.
foreach level [concat top $partitions] {
  set arrivals($level) {}
}
foreach pin [all_registers -clock_pins] {
  if {![regexp {^(u_pipe[0-3]|u_engine)/} [get_full_name $pin] -> level]} {
    set level top
  }
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival in {"" INF -INF}} continue
  lappend arrivals($level) $arrival
}
foreach level [concat top $partitions] {
  if {![llength $arrivals($level)]} {
    error "flat timing $corner $mode: no clock arrival at the registers of $level"
  }
  set mean($level) [expr {[tcl::mathop::+ {*}$arrivals($level)] / [llength $arrivals($level)]}]
}

# summary
set period [get_property [get_clocks clk] period]
set title [format "Flat timing of flu_top with its partitions, %s corner, %s mode (clk %.1f ps)" $corner $mode $period]
set lines [list $title "Views: $views, each level's layout/final.v and parasitics/$corner.spef" \
  "Constraints: constraints/flu_top.sdc"]
if {$fault ne ""} {
  lappend lines "Bad input: $fault"
}
lappend lines "" [format "%-6s %-6s %-16s %-9s %9s  %s" corner mode section check "slack ps" "worst path"]
foreach row $slack_rows {
  lassign $row name check slack start end
  lappend lines [format "%-6s %-6s %-16s %-9s %9.1f  %s -> %s" $corner $mode $name $check $slack $start $end]
}
lappend lines [format "%-6s %-6s %-16s %-9s %9.1f" $corner $mode design setup_tns [sta::total_negative_slack -max]]
lappend lines [format "%-6s %-6s %-16s %-9s %9.1f" $corner $mode design hold_tns [sta::total_negative_slack -min]]
lappend lines "" [format "%-6s %-6s %-16s %-9s %9s %9s %9s %10s %12s" \
  corner mode level arrival "mean ps" "min ps" "max ps" registers "from top"]
foreach level [concat top $partitions] {
  lappend lines [format "%-6s %-6s %-16s %-9s %9.1f %9.1f %9.1f %10d %12.1f" $corner $mode $level clock \
    $mean($level) [tcl::mathfunc::min {*}$arrivals($level)] [tcl::mathfunc::max {*}$arrivals($level)] \
    [llength $arrivals($level)] [expr {$mean($level) - $mean(top)}]]
}
set summary [join $lines \n]
set file [open $flat_dir/flat_${corner}_${mode}.txt w]
puts $file $summary
close $file

# Full report: the summary, what each section holds, then its worst paths
# with the clock paths expanded.
set path_count 3
set report $flat_dir/flat_${corner}_${mode}.rpt
set file [open $report w]
puts $file $summary
puts $file "\nSections"
foreach {name scope options} $sections {
  puts $file [format "  %-16s %s" $name $scope]
}
puts $file "\nEach section below lists its $path_count worst paths to different endpoints in each path group,\nworst first. Arrivals are late clock arrivals at the register clock pins."
close $file
foreach {name scope options} $sections {
  foreach {check delay} {setup max hold min} {
    set file [open $report a]
    puts $file "\n\n==== $name, $check"
    close $file
    report_checks -path_delay $delay {*}$options -group_path_count $path_count -endpoint_path_count 1 \
      -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  }
}

# clock skew and electrical limits
foreach check {setup hold} {
  set file [open $report a]
  puts $file "\n\n==== clock skew, $check"
  close $file
  report_clock_skew -$check -digits 1 >> $report
}
set file [open $report a]
puts $file "\n\n==== slew and capacitance over their limits (empty when none is)"
close $file
report_check_types -max_slew -max_capacitance -violators >> $report

puts $summary
