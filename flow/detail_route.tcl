# Detailed routing in steps of our own
#
# The stock step routes every net in windows of 7 global-route cells
# (about 4 um here), and a batch of windows keeps its nets until the
# batch ends. On this block its first pass grew from 6.8 GB after pin
# access to 25 GB at 10% and 49 GB at 40%, where the machine (48 GB) ran
# out of memory, with or without the maze log. In windows of 14 cells the
# first pass held 14.9 GB at 10% and 23.2 GB at 20% (42 GB in the stock
# windows). So the pass that reroutes every net uses windows of 14 cells,
# and so do the first repair passes, which open a window wherever a
# violation is and after the first pass that is nearly everywhere. A
# repair pass in windows of 7 cells right after the first pass reached
# 34 GB at 10% and would have taken over three hours.
#
# Each step gives the router's search-and-repair arguments:
#   window size and offset (in global-route cells), maze iterations,
#   costs of route shapes, markers and fixed shapes, marker decay,
#   rip-up mode (ALL reroutes every net, DRC and NEAR_DRC only those at a
#   violation, INCR keeps routed nets) and whether the route follows the
#   global guides.
#
# A run can resume from its own 5_2_route.odb (ROUTE_RESUME=1, and
# ROUTE_FIRST_STEP for the step to start at). Its first step then keeps
# every routed net and only finds the violations, which the repair steps
# need.

source $::env(SCRIPTS_DIR)/load.tcl
set resume [expr {[env_var_exists_and_non_empty ROUTE_RESUME] && $::env(ROUTE_RESUME)}]
if { $resume } {
  load_design 5_2_route.odb 5_1_grt.sdc
} else {
  load_design 5_1_grt.odb 5_1_grt.sdc
}
if { ![grt::have_routes] } {
  error "Global routing has not run on 5_1_grt.odb."
}
set_propagated_clock [all_clocks]

set ripup_modes {DRC 0 ALL 1 NEAR_DRC 2 INCR 3}
# Reroute every net once, then repair
set steps {
  {14  0 3 8  0 0 0.95 ALL      1}
  {14 -7 8 8 32 0 0.95 DRC      1}
  {14 -3 8 8 32 0 0.95 DRC      1}
  { 7  0 8 8 32 0 0.95 DRC      1}
  { 7 -2 8 8 32 0 0.95 DRC      1}
  { 7 -4 8 8 32 0 0.95 DRC      1}
  { 7 -6 8 8 32 0 0.95 DRC      1}
  { 5 -2 8 8 32 0 0.95 NEAR_DRC 1}
  { 7  0 8 8 64 0 0.95 DRC      1}
  { 7 -3 8 8 64 0 0.95 DRC      1}
  { 7 -5 8 8 64 0 0.95 DRC      1}
  { 5 -1 8 8 64 0 0.95 NEAR_DRC 1}
  { 7  0 16 8 128 0 0.95 DRC    0}
  { 7 -3 16 8 128 0 0.95 DRC    0}
  { 7 -5 16 8 128 0 0.95 DRC    0}
}
set first 0
if { $resume } {
  set first 1
}
if { [env_var_exists_and_non_empty ROUTE_FIRST_STEP] } {
  set first $::env(ROUTE_FIRST_STEP)
}
set last [expr {[llength $steps] - 1}]
if { [env_var_exists_and_non_empty ROUTE_STEPS] } {
  set last [expr {$first + $::env(ROUTE_STEPS) - 1}]
}
set steps [lrange $steps $first $last]

log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 -single_step_dr

# Find the violations of the saved routing
if { $resume } {
  drt::step_dr 14 0 3 8 0 0 0.95 [dict get $ripup_modes INCR] 1
  set violations [drt::detailed_route_num_drvs]
  puts "Route: $violations violations in 5_2_route.odb"
  if { $violations == 0 } {
    set steps {}
  }
}

set index $first
foreach step $steps {
  lassign $step size offset maze drc_cost marker_cost fixed_cost decay mode follow
  puts "Route step $index: windows of $size cells at offset $offset, $mode"
  drt::step_dr $size $offset $maze $drc_cost $marker_cost $fixed_cost $decay \
    [dict get $ripup_modes $mode] $follow
  set violations [drt::detailed_route_num_drvs]
  puts "Route step $index: $violations violations"
  incr index
  if { $violations == 0 } {
    break
  }
  # A run that is not converging is ended after its current step by
  # creating this file; the routing so far is kept.
  if { [file exists $::env(RESULTS_DIR)/5_2_route.stop] } {
    puts "Route: 5_2_route.stop found, ending after step [expr {$index - 1}]"
    break
  }
}
drt::step_end

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
