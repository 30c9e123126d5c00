# Before global routing

# Limit the routing layers
# M8 and M9 carry the bump straps only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve part of each layer for the detailed router
# M2 also holds the rails and most pin access, so it keeps the most room.
# M4 to M7 reach no cell pin (the macros' M4 pins lie at the channel edges),
# so the router keeps only a tenth of them. Over the bank band M6 is the
# only horizontal layer between the macro grid's straps, and with a fifth
# kept back the first tree's route still overflowed there after 40 rounds.
# These are set here and not in the floorplan, because the placer reads
# the floorplan's adjustments and spreads cells by them.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10
