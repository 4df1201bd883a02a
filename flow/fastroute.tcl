# Global routing resources

# Reserve capacity on the crowded lower layers
# Metal2 and Metal3 carry most pin access, so the router is held off them to keep detailed routing short.
# With 0.65 and 0.5 the router had not removed its overflow after 20 of 30 extra iterations; with
# 0.4 and 0.3 it reached none after 17, in under 7 minutes.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route signals up to Metal5
# Clock nets take the same layers. Held to Metal4 and Metal5, the 7,195 clock nets alone
# still overflowed after 13 of the router's extra iterations.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
