# The engine's clock 150 ps late, as a feed of the top's trunk left without
# its balancing would make it: the top buffer that drives the engine's clock
# pin is given 150 ps from input to output.
set engine_clock_net [get_nets -of_objects [get_pins u_engine/clk]]
set feed [get_cells -of_objects [get_pins -of_objects $engine_clock_net -filter "direction == output"]]
set_assigned_delay -cell -from [get_pins [get_full_name $feed]/A] -to [get_pins [get_full_name $feed]/Y] 150
