# Layer adjustments for global routing

# Keep crowding off Metal2 and Metal3, where the cell pins are reached
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Repair slew and capacitance after global routing with margins, because
# extraction of the routed design gave up to 12% more slew and 50% more load
# on long nets (SRAM read data) than the global routes
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 30
set ::env(HOLD_SLACK_MARGIN) 0.1
