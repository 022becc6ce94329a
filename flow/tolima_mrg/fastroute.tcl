# ============================================================================
# fastroute.tcl : top routing layers and capacity adjustments
# ============================================================================

# M5 to M7 carry the west strip's long vertical buses and the west pins over
# the sample memories, where there are no cell pins to reach, so they keep
# less in reserve than the pin layers below. Run R10 overflowed there.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
