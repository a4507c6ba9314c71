# Layer adjustments for global routing

# Keep crowding off Metal2 and Metal3, where the cell pins are reached
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
