# Before global routing

# Limit the routing layers
# M8 and M9 carry the bump straps only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve part of each layer for the detailed router
# The second layout's guides, routed with a tenth kept back on M4 to M7
# and 0.45 and 0.30 on M2 and M3, left 188,704 markers after the first
# detailed-route pass, most of them on M2 to M4 next to the rails' via
# stacks and between abutting flops. Half of M2 stays free for the rails
# and pin access, 40% of M3 and a quarter of M4 to M7 for the vias
# and stacks that cross them. On the second layout's tree database these
# adjustments routed without overflow in 15 minutes.
# These are set here and not in the floorplan, because the placer reads
# the floorplan's adjustments and spreads cells by them.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25
