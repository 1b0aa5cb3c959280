# Views of a routed partition for the top: its LEF and a timing view at one
# corner. Each corner is written in a session of its own, since with several
# loaded the fast view gets the slow clock-to-output. The constraints are read
# without the driving cell, which would otherwise be counted into every arc.
source flow/setup.tcl
read_db $out_dir/final/final.odb

set ::clock_tree_built 1
set ::flu_mode func
set ::flu_no_driver 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Without the case analysis on scan_en, so that the view keeps the scan
# arcs for the top's shift mode. Held at 0 it blocks the gate at scan_out.
unset_case_analysis [get_ports scan_en]
source flow/rc.tcl
file mkdir $out_dir/abstract
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/abstract/${level}_$corner.spef
read_spef $out_dir/abstract/${level}_$corner.spef

write_abstract_lef -bloat_occupied_layers $out_dir/abstract/$level.lef
write_timing_model -library_name ${level}_$corner $out_dir/abstract/${level}_$corner.lib
report_clock_latency -include_internal_latency > $out_dir/abstract/clock_latency_$corner.rpt

# Mean late arrival at the registers, which the top's clock trunk allows for
# when it feeds this partition's clock pin
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  # spare flops have their clock pins tied
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival in {"" INF -INF}} continue
  set total [expr {$total + $arrival}]
  incr count
}
set file [open $out_dir/abstract/insertion_$corner.txt w]
puts $file [format %.1f [expr {$total / $count}]]
close $file
