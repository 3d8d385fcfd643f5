# ============================================================================
# fastroute.tcl                  Top global routing layers and capacity
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The lane's derating left the top's crossbar region short of horizontal
# tracks: over the banks and the slot map only Metal5 is free, and layer
# assignment put the excess on blocked Metal3 there. Metal3 and Metal5 keep
# more of their tracks than in the lane.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
