# Power pricing of global placement, the placement repair and the clock
# tree, off unless POWER_PRICE is set. It is the place-and-route tool's
# set_opt_config -area_per_power: the share of area that one percent of
# power is worth. From 1 up the tool also prices the registers' clock pins
# by their clocks and lines registers up for their clock. Tried at 1 on the
# power target of release 1.3 and left off (runs/power_attempts_1ba586f.rst).
if {[info exists ::env(POWER_PRICE)] && $::env(POWER_PRICE) ne ""} {
  set_opt_config -area_per_power $::env(POWER_PRICE)
  puts "power price: area_per_power $::env(POWER_PRICE)"
}
