# The AXI domain's flops clocked 400 ps after the core's, as the test clock
# mux's detour from the south centre to the west strip can make them.
set_clock_latency 400 [get_pins {u_axi_regs.*/CLK}]
