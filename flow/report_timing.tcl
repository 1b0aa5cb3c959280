# Placed timing at SS in one mode
source flow/setup.tcl
read_db $out_dir/6_placed.odb
set mode $::env(FLU_MODE)
set ::flu_mode $mode
read_sdc $::env(SDC_FILE)
source flow/rc.tcl
estimate_parasitics -placement

set report $out_dir/reports/timing_$mode.rpt
set summary $out_dir/reports/summary_$mode.txt

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -path_delay max -group_path_count 20 -format end >> $report

# paths out of and into the macros, which carry the access and hold times
set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
if {[llength $macros]} {
  set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
  report_checks -path_delay max -through $macro_outputs -group_path_count 3 -digits 1 >> $report
  report_checks -path_delay max -to $macro_inputs -group_path_count 3 -digits 1 >> $report
}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report

set file [open $summary w]
puts $file "mode $mode"
puts $file "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $file "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $file "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
close $file
report_design_area
