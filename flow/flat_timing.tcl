# Flat timing of the top with its routed partitions, one corner and mode a session
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set flat_dir $::env(FLAT_DIR)
set spef_dir $::env(FLAT_SPEF_DIR)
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

# netlists, the partitions under the top
read_verilog $build/flu_pipe/final/final.v
read_verilog $build/flu_engine/final/final.v
read_verilog $flat_dir/flu_top.v
link_design flu_top

# Wires. The top is only placed, so its nets carry the placement estimate
# and the boundary paths are optimistic on the top side.
set pipes {u_pipe0 u_pipe1 u_pipe2 u_pipe3}
read_spef $spef_dir/flu_top.spef
foreach pipe $pipes {
  read_spef -path $pipe $spef_dir/flu_pipe.spef
}
read_spef -path u_engine $spef_dir/flu_engine.spef

# constraints of the top
set ::flu_mode $mode
read_sdc constraints/flu_top.sdc

# The partitions have their trees and the top has none yet. The timer
# propagates a clock only from its source, so the partitions get a copy of
# clk on the first cells behind their clock ports, propagated through their
# trees, while clk stays ideal at the top's own registers. The copy has the
# same edges and uncertainty, so the boundary paths are timed as one clock
# without common path credit.
set partitions [concat $pipes u_engine]
set tree_roots {}
foreach partition $partitions {
  lappend tree_roots {*}[get_pins -of_objects [get_nets $partition/clk] -filter "direction == input && is_hierarchical == 0"]
}
set clock [get_clocks clk]
create_clock -name clk_partitions -period [get_property $clock period] -waveform [lmap edge [$clock waveform] { sta::time_sta_ui $edge }] $tree_roots
set_propagated_clock [get_clocks clk_partitions]
set_clock_uncertainty -setup 27 [get_clocks clk_partitions]
set_clock_uncertainty -hold 8 [get_clocks clk_partitions]

# Without a tree the top's clock net is one port driving every register,
# whose slew would reach the partitions' roots. The roots get 20 ps instead,
# about what the partitions' own runs saw from their port driver at SS.
set_assigned_transition 20 $tree_roots
puts "clock roots in the partitions: [llength $tree_roots]"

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

set file [open $summary a]
puts $file "$corner $mode note: the top's wires carry the placement estimate and its clock is ideal"
close $file
puts [string trim [read [set file [open $summary]]]]
close $file
