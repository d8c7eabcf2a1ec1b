set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Wires between the AFE0 delay-line row and the history SRAMs have only the
# 40 um strip between their halos below Metal5, and Metal5 alone above the
# macros. The layers keep 90% of their tracks, against 70% or less stock.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.1
