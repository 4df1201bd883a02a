# Global routing resources

# Reserve capacity on the crowded lower layers
# Metal2 and Metal3 carry most pin access, so the router is held off them to keep detailed routing short.
# With 0.65 and 0.5 the timing-driven router ended its 30 extra iterations with an overflow of 29;
# a trial with 0.4 and 0.3, without timing, reached none after 17, in under 7 minutes.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route signals and clock nets up to Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
