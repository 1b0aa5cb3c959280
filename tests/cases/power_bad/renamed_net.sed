# level: flu_pipe
# A clock net of the pipe renamed throughout its netlist. The netlist still
# simulates, but its parasitics no longer name the net, so the power run
# must stop on the driver without parasitics.
s/\<clknet_leaf_0_clk\>/clknet_leaf_0_renamed/g
