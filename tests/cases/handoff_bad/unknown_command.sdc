# Pipe ports with an input slew, which the budgets do not read

source /opt/signoff/sdc.tcl

create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 480 [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$outside -min 20 [get_ports {hdr_valid hdr_data[*]}]
if {$::env(FLU_MODE) ne "shift"} {
  set_input_transition 20 [get_ports {hdr_valid hdr_data[*]}]
}
