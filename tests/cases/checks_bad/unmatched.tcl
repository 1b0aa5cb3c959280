# a constraint on a port that the pipe lacks
set_input_delay 100 -clock clk [get_ports hdr9_data*]
