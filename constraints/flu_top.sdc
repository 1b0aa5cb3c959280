# Doily-FLU top level, in ps and fF

source /opt/signoff/sdc.tcl

# mode: func, mbist, shift, or capture for the scan capture analysis
if {[info exists ::flu_mode]} {
  set mode $::flu_mode
} elseif {[info exists ::env(FLU_MODE)]} {
  set mode $::env(FLU_MODE)
} else {
  set mode func
}
set test [expr {$mode in {shift capture}}]

# Clocks. In the functional modes aclk is clk divided by two outside the
# block, with rising edges aligned, so the two are timed as one family. In
# test mode the AXI domain is clocked from clk through the test clock mux,
# and aclk, at the tester's period, reaches no register.
if {$test} {
  create_clock -name clk -period 5000 [get_ports clk]
  create_clock -name aclk -period 5000 [get_ports aclk]
} else {
  create_clock -name clk -period 888.9 [get_ports clk]
  create_clock -name aclk -period 1777.8 -waveform {0 888.9} [get_ports aclk]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Synthesis builds the test clock mux glitch free, with a consensus term
# through which the timer would pass the unselected clock on to the AXI
# domain. So clk stops at the mux output in the functional modes, and aclk
# in the test modes. The wrapper's inverter on the select carries no clock.
set clock_mux [get_cells -filter "ref_name !~ INV*" u_axi_clock_mux.*]
if {$test} {
  set selected clk
  set unselected aclk
} else {
  set selected aclk
  set unselected clk
}
set mux_output [get_pins -of_objects $clock_mux -filter "direction == output"]
set_sense -type clock -stop_propagation -clocks [get_clocks $unselected] $mux_output

# The flow reads this file again for each mode in one session, and a sense
# stays set until it is set again, so the selected clock is named as well.
set_sense -type clock -positive -clocks [get_clocks $selected] $mux_output

# Test controls are static in every mode. Capture holds test_mode with
# scan_en low, so the AXI domain runs on clk while the flops load D.
switch $mode {
  shift {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
  default {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
}

# Each partition gates its scan_out with scan_en, so outside shift the
# partitions' scan outputs are 0. The timing views keep their arcs for the
# shift mode, and without this the functional modes would time the chains'
# ends across the die to the west edge.
set partition_scan_outputs {}
foreach partition [get_cells -quiet {u_pipe* u_engine}] {
  if {[get_property $partition is_hierarchical]} continue
  lappend partition_scan_outputs {*}[get_pins -of_objects $partition -filter "name =~ scan_out*"]
}
if {[llength $partition_scan_outputs] && $mode ne "shift"} {
  set_case_analysis 0 $partition_scan_outputs
} elseif {[llength $partition_scan_outputs]} {
  # The flow reads this file for several modes in one session.
  unset_case_analysis $partition_scan_outputs
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads at the pins
if {![info exists ::flu_no_driver]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set core [at_mean_arrival clk]

# headers and results, south edge
set headers [get_ports {hdr*_valid hdr*_data[*]}]
set_input_delay {*}$core -max 578 $headers
set_input_delay {*}$core -min 0 $headers
set_output_delay {*}$core -max 578 [get_ports {hdr*_ready res*}]
set_output_delay {*}$core -min 0 [get_ports {hdr*_ready res*}]

# reachability messages, north edge
set messages [get_ports {rm_valid rm_link[*] rm_last rm_data[*]}]
set_input_delay {*}$core -max 400 $messages
set_input_delay {*}$core -min 0 $messages
set_output_delay {*}$core -max 400 [get_ports rm_ready]
set_output_delay {*}$core -min 0 [get_ports rm_ready]

# AXI4-Lite, west edge, on aclk or, in test mode, on clk through the mux
if {$test} {
  set register_clock $core
} else {
  set register_clock [at_mean_arrival aclk]
}
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$register_clock -max 890 $axi_inputs
set_input_delay {*}$register_clock -min 0 $axi_inputs
set_output_delay {*}$register_clock -max 890 $axi_outputs
set_output_delay {*}$register_clock -min 0 $axi_outputs

# Scan chains, west edge. The tester's 890 ps holds in shift. In the other
# modes scan_in is timed as a plain pin with 100 ps outside, and every chain
# end is gated by scan_en, so each scan_out is 0 there and has no timed path
# (the partitions' ends by the case analysis above, the top's by the gate).
if {$test} {
  set scan_outside 890
} else {
  set scan_outside 100
}
set_input_delay {*}$core -max $scan_outside [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_outside [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# The link layer's status is asynchronous and enters 128 two-flop
# synchronizers. The bound of one core period keeps the wire to each first
# stage short, and hold has no meaning for it.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {link_status[*]}]
set_false_path -hold -from [get_ports {link_status[*]}]

# Both resets are asynchronous and reach only their reset synchronizers,
# bounded like the link status.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
