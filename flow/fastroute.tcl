# Global routing resources

# Reserve capacity on the crowded lower layers
# Metal2 and Metal3 carry most pin access, so the router is held off them to keep detailed routing
# short. Larger reductions left global routing with overflow.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Set the routing layers
# The tree is sized for Metal4 and Metal5 clock wires (flow/clock_wires.tcl). Clock nets routed on
# the lower layers as well reopened hold misses that the tree's repair had closed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
