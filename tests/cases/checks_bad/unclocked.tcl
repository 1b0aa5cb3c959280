# no clock: every register is unclocked and every endpoint unconstrained
delete_clock [get_clocks clk]
