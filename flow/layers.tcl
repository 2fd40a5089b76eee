# Routing layers and wire values, once the design is loaded

# Signals stay on met1 to met4 because met5 carries the supply straps.
set ::env(MIN_ROUTING_LAYER) met1
set ::env(MAX_ROUTING_LAYER) met4
set ::env(MIN_CLK_ROUTING_LAYER) met3
source $platform_dir/setRC.tcl

set_routing_layers -signal met1-met4 -clock met3-met4
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
