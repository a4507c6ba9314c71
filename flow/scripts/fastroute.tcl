# Routing layers for placement and global routing

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve a flat share of every layer while placing. The placer reads this
# too, and the per-layer values of global routing would inflate its cells.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
