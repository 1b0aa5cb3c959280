# Scan capture at one corner: test_mode 1 and scan_en 0, so the AXI domain
# runs on clk through the test clock mux while every flop loads D at 5 ns.
# In func the AXI flops are timed from aclk, and shift blocks D, so only
# this analysis sees the late AXI clock against the core flops.
source flow/setup.tcl
read_db $out_dir/6_placed.odb
set ::flu_mode capture
read_sdc $::env(SDC_FILE)
source flow/rc.tcl
if {[info exists ::env(CAPTURE_FAULT)]} {
  source $::env(CAPTURE_FAULT)
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set report $out_dir/reports/capture_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 >> $report

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "capture at $corner: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
if {$setup < 0 || $hold < 0} {
  error "scan capture fails at $corner, see $report"
}
