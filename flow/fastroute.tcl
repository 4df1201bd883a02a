# Global routing resources

# Reserve capacity on the crowded lower layers
# Metal2 and Metal3 carry most pin access, so the router is held off them to keep detailed routing short.
# With 0.65 and 0.5 the timing-driven router ended its 30 extra iterations with an overflow of 29;
# a trial with 0.4 and 0.3, without timing, reached none after 17, in under 7 minutes.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route signals up to Metal5, and clock nets on Metal4 and Metal5
# The tree is built with Metal4 and Metal5 clock wires (flow/clock_wires.tcl). On the fourth global
# routing, with clock nets on every signal layer, the router's parasitics gave 2,845 hold misses
# (worst -0.835 ns) on paths that the tree's repair had closed, so the clock is held to the layers
# that the tree was sized for. Metal4 carried 9% of its resources on that routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
