# Clock routing layers and layer adjustments

# Set the clock layers again from the settings, because the database keeps
# the ones of the floorplan it was made from.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Leave M2 and M3 to pin access and short hops. With the platform's 0.25 on
# every layer, global route put 63% of the demand on M2 and M3 and used M6
# and M7 at 5% and 1%, and detailed routing then met most of its violations
# on M2 (run route_r5_top_first).
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.6
set_global_routing_layer_adjustment M4 0.4
set_global_routing_layer_adjustment M5 0.4
