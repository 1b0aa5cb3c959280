# Flat timing of the top with its routed partitions, one corner and mode a session
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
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

set report $flat_dir/flat_${corner}_${mode}.rpt
set summary $flat_dir/flat_${corner}_${mode}.txt
file delete $report $summary

# Each section reports its worst setup and hold path and fails when none is found.
proc section {name args} {
  global report summary corner mode
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "flat timing $corner $mode: no $check path in section $name"
    }
    set worst [get_property [lindex $ends 0] slack]
    set file [open $summary a]
    puts $file [format "%s %s %-16s %-5s %8.1f" $corner $mode $name $check $worst]
    close $file
    set file [open $report a]
    puts $file "\n==== $name $check"
    close $file
    report_checks -path_delay $delay {*}$args -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
  }
}

# whole design
section design

set file [open $summary a]
puts $file [format "%s %s %-16s %-5s %8.1f" $corner $mode design tns [sta::total_negative_slack -max]]
puts $file [format "%s %s %-16s %-5s %8.1f" $corner $mode design hold_tns [sta::total_negative_slack -min]]
close $file

# across the boundaries
section top_to_partition -from $top_starts -through [boundary_pins $partitions input]
section partition_to_top -through [boundary_pins $partitions output] -to $top_ends
section engine_to_pipe -through [boundary_pins u_engine output] -through [boundary_pins $pipes input]
section pipe_to_engine -through [boundary_pins $pipes output] -through [boundary_pins u_engine input]

# clock skew and electrical limits
set file [open $report a]
puts $file "\n==== clock skew"
close $file
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# Clock arrival of each level's registers, late at this corner. The port
# budgets of the levels count from their own mean arrival, so the means must
# agree within the port registers' skew.
set file [open $summary a]
foreach level [concat top $partitions] {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inside [regexp {^(u_pipe[0-3]|u_engine)/} $name -> owner]
    if {($level eq "top" && $inside) || ($level ne "top" && (!$inside || $owner ne $level))} continue
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} {
    error "flat timing $corner $mode: no clock arrival at the registers of $level"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $file [format "%s %s %-16s %-5s %8.1f %8.1f %8.1f" $corner $mode $level clock $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
close $file
puts [string trim [read [set file [open $summary]]]]
close $file
