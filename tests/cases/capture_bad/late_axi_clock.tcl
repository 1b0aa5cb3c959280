# The AXI domain's flops clocked 400 ps after the core's, as a test clock
# fed the long way round the die would make them: the test clock mux is
# given 400 ps from its core clock inputs to its output.
set mux [get_cells -filter "ref_name =~ OA222*" u_axi_clock_mux.*]
foreach input {A2 C1} {
  set_assigned_delay -cell -from [get_pins [get_full_name $mux]/$input] -to [get_pins [get_full_name $mux]/Y] 400
}
