# Pipe ports with a bus slice as port group, which the budgets cannot expand

source /opt/signoff/sdc.tcl

create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 480 [get_ports {hdr_valid hdr_data[7:0]}]
set_input_delay {*}$outside -min 20 [get_ports {hdr_valid hdr_data[7:0]}]
