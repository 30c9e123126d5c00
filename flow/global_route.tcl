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
# and pin access, 40% of M3 and a quarter of M4, M5 and M7 for the vias
# and stacks that cross them.
# M6 keeps a tenth only: over the bank band it is the only horizontal
# layer, between the macro grid's straps, and the clock trunks to the
# east cross the band on it. With a quarter kept back there, the east
# port registers were clocked 82 ps after the west ones at global route.
# These are set here and not in the floorplan, because the placer reads
# the floorplan's adjustments and spreads cells by them.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25

# Route timing-critical nets on the layers of least resistance
# Without it the router left long nets on M2 to M4 with detours: the
# pairer's 216 um net to w2_bank_inverted took 373 ps at global route
# against 108 ps on the placement's estimate, and setup at SS fell from
# -28.6 ps after the tree to -410.8 ps. With it the same route read -31.2
# ps. ORFS passes the flag to the stage's own route; every later session
# that routes takes these options.
set ::route_options {}
if { $::env(ENABLE_RESISTANCE_AWARE) } {
  lappend ::route_options -resistance_aware
}
