# Clock routing layers

# Set the clock layers again from the settings, because the database keeps
# the ones of the floorplan it was made from.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
