set platform_dir $::env(FLOW_HOME)/platforms/asap7

# PARASITIC ESTIMATES
set_routing_layers -signal M2-M7 -clock M4-M7
source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Clock wires run on M5, not at the kit's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# CELL CHOICE
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
