# Slack of one stage at both corners, sourced with $stage set
file mkdir $out_dir/reports
set report $out_dir/reports/$stage.rpt
set summary $out_dir/reports/$stage.txt

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report

set file [open $summary w]
puts $file "stage $stage, mode $::flu_mode"
foreach corner {SS FF} {
  puts $file "$corner wns_ps [format %.1f [sta::worst_slack -max -corner $corner]]\
    tns_ps [format %.1f [sta::total_negative_slack -max -corner $corner]]\
    hold_ps [format %.1f [sta::worst_slack -min -corner $corner]]\
    hold_tns_ps [format %.1f [sta::total_negative_slack -min -corner $corner]]"
}
puts $file "cells [llength [get_cells *]]"
close $file
puts [string trim [read [set file [open $summary]]]]
close $file
