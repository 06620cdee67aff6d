# ROUTING LAYERS
# Signals stay on M2 to M7, and M8 and M9 carry only the top supply straps. Clock nets start at
# M5, as their estimate during the tree build assumes.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENTS
# M2 loses tracks to the rail vias and cell pins. M5 to M7 already lose theirs to the straps,
# which the router sees as obstructions.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
