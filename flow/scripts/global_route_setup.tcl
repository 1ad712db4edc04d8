# Routing layers for the global router

# Clock nets stay on M5 and above, where the tree was estimated.
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER) -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
