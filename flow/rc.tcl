# Wire values and layers of the placement estimates
source $platform/setRC.tcl

# Clock nets will run on M5, whose resistance is well under the kit's blended
# clock value.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* ICGx*DC_*}
