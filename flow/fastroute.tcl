set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Each layer keeps the tracks that the grid's via stacks and the cells' pins
# leave it, as the chip plan derives them (section Routing layers).
set_global_routing_layer_adjustment Metal2 0.09
set_global_routing_layer_adjustment Metal3 0.02
set_global_routing_layer_adjustment Metal4 0.04
set_global_routing_layer_adjustment Metal5 0.05
