# Lookup pipe partition, in ps and fF

source /opt/signoff/sdc.tcl

# mode: func, mbist or shift
if {[info exists ::flu_mode]} {
  set mode $::flu_mode
} elseif {[info exists ::env(FLU_MODE)]} {
  set mode $::env(FLU_MODE)
} else {
  set mode func
}

# core clock
if {$mode eq "shift"} {
  set period 5000.0
} else {
  set period 888.9
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls are static in every mode
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# In mbist the collars take the MBIST command from the pipe's registered copy of bist_en.
# The register has only an inverted output, so QN held at 0 is bist_en at 1.
if {$mode eq "mbist"} {
  set_case_analysis 0 [get_pins -of_objects [get_cells bist_en_q*] -filter "direction == output"]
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

# drivers and loads at the partition pins
if {![info exists ::flu_no_driver]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Every functional pin is registered on both sides of the boundary. Of the
# 862 ps that the core clock leaves after setup uncertainty, the top takes
# 480 ps for the clock-to-output of its own register and up to 300 um of
# repeated wire (the broadcast to the far pipe), and the pipe keeps 382 ps
# from pin to register or register to pin. The shortest outside path is
# the clock-to-output of the top's register, at least 20 ps.
set outside [at_mean_arrival clk]
set boundary 480
set shortest 20

# header and result, south edge
set_input_delay {*}$outside -max $boundary [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$outside -min $shortest [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {hdr_ready res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {hdr_ready res_valid res_data[*]}]

# broadcast and link-up from the engine, north edge
set_input_delay {*}$outside -max $boundary [get_ports {bc_valid bc_dest[*] bc_row[*] link_up[*]}]
set_input_delay {*}$outside -min $shortest [get_ports {bc_valid bc_dest[*] bc_row[*] link_up[*]}]
set_output_delay {*}$outside -max $boundary [get_ports bc_credit]
set_output_delay {*}$outside -min 0 [get_ports bc_credit]

# table access, north edge
set_input_delay {*}$outside -max $boundary [get_ports {tab_valid tab_cmd[*] tab_table[*] tab_addr[*] tab_word[*] tab_wdata[*]}]
set_input_delay {*}$outside -min $shortest [get_ports {tab_valid tab_cmd[*] tab_table[*] tab_addr[*] tab_word[*] tab_wdata[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {tab_done tab_err tab_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tab_done tab_err tab_rdata[*]}]

# MBIST bus, north edge
set_input_delay {*}$outside -max $boundary [get_ports {bist_hold bist_en bist_op[*] bist_addr[*] bist_data bist_init}]
set_input_delay {*}$outside -min $shortest [get_ports {bist_hold bist_en bist_op[*] bist_addr[*] bist_data bist_init}]
set_output_delay {*}$outside -max $boundary [get_ports {bist_idle bist_fail bist_fail_macro[*] bist_fail_addr[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bist_idle bist_fail bist_fail_macro[*] bist_fail_addr[*]}]

# The top synchronizes the reset to clk, and the pipe registers it on entry.
set_input_delay {*}$outside -max $boundary [get_ports rst_n]
set_input_delay {*}$outside -min $shortest [get_ports rst_n]

# Scan ports connect straight to the top's scan ports on the west edge. In
# shift the tester takes 890 ps on each side and the top wire up to 600 um,
# so the pipe sees 1,500 ps outside of the 5 ns period. In the other modes
# they are timed like the functional pins.
if {$mode eq "shift"} {
  set scan_outside 1500
} else {
  set scan_outside $boundary
}
set_input_delay {*}$outside -max $scan_outside [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $shortest [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_outside [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
