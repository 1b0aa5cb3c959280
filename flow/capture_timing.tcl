# Scan capture at one corner: test_mode 1 and scan_en 0, so the AXI domain
# runs on clk through the test clock mux while every flop loads D at 5 ns.
# In func the AXI flops are timed from aclk, and shift blocks D, so only
# this analysis sees the late AXI clock against the core flops.
source flow/setup.tcl
read_db $out_dir/final/final.odb
set ::clock_tree_built 1
set ::flu_mode capture
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $out_dir/final/final.spef
if {[info exists ::env(CAPTURE_FAULT)]} {
  source $::env(CAPTURE_FAULT)
}

# Register to register only, into D. In capture the tester drives and
# strobes the ports on its own timing, and the shift mode already holds the
# ports to their budgets. With scan_en at 0 the flops do not load SI, whose
# paths the shift mode times.
set starts [all_registers -clock_pins]
set ends {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ni {SI SE}} {
    lappend ends $pin
  }
}
set report $out_dir/reports/capture_$corner.rpt
if {[info exists ::env(CAPTURE_FAULT)]} {
  set report $out_dir/reports/capture_${corner}_fault.rpt
}
report_checks -path_delay max -from $starts -to $ends -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -from $starts -to $ends -group_path_count 20 -format full_clock_expanded -digits 1 >> $report

set slacks {}
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -from $starts -to $ends -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "scan capture at $corner: no register to register path found"
  }
  lappend slacks [get_property [lindex $paths 0] slack]
}
lassign $slacks setup hold
puts "capture at $corner: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
if {$setup < 0 || $hold < 0} {
  error "scan capture fails at $corner, see $report"
}
