# The detailed router's steps, shared by the route (flow/detail_route.tcl)
# and the incremental route after the timing ECO (flow/route_eco_route.tcl)
#
# Each step gives the router's search-and-repair arguments:
#   window size and offset (in global-route cells), maze iterations,
#   costs of route shapes, markers and fixed shapes, marker decay,
#   rip-up mode (ALL reroutes every net, DRC and NEAR_DRC only those at a
#   violation, INCR keeps routed nets) and whether the route follows the
#   global guides.
#
# Fixed shapes (the supply rails, straps and their via stacks, pins and
# blockages) cost 8, as route shapes do. The platform's gcd example, routed
# in one thread from the same global route, leaves 63 violations after the
# stock first iteration and after this first step with a fixed-shape cost
# of 8, but 115 with a cost of 0 (83 with 4, 65 with 16, 73 with 32). With
# a cost of 0, the first pass of the fourth layout left 137,396 violations,
# about half of them against the supply's M2-to-M5 via stacks under the M5
# straps (runs/2026-12-26_fourth_route.rst).
#
# The first step reroutes every net in windows of 14 cells: in the stock
# windows of 7, the router's memory grew past the machine's 48 GB at this
# size (flow/detail_route.tcl).
set route_ripup_modes {DRC 0 ALL 1 NEAR_DRC 2 INCR 3}
set route_steps {
  {14  0 3 8  0 8 0.95 ALL      1}
  {14 -7 8 8 32 8 0.95 DRC      1}
  {14 -3 8 8 32 8 0.95 DRC      1}
  { 7  0 8 8 32 8 0.95 DRC      1}
  { 7 -2 8 8 32 8 0.95 DRC      1}
  { 7 -4 8 8 32 8 0.95 DRC      1}
  { 7 -6 8 8 32 8 0.95 DRC      1}
  { 5 -2 8 8 32 8 0.95 NEAR_DRC 1}
  { 7  0 8 8 64 8 0.95 DRC      1}
  { 7 -3 8 8 64 8 0.95 DRC      1}
  { 7 -5 8 8 64 8 0.95 DRC      1}
  { 5 -1 8 8 64 8 0.95 NEAR_DRC 1}
  { 7  0 16 8 128 8 0.95 DRC    0}
  { 7 -3 16 8 128 8 0.95 DRC    0}
  { 7 -5 16 8 128 8 0.95 DRC    0}
}
