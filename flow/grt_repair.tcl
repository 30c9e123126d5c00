# Timing repair after global routing, in a session of its own
#
# It starts from the global route as the stage left it, kept as
# 5_1_grt_unrepaired.odb (flow/flow.mk), so that make grt-repair can run
# it again, and writes 5_1_grt.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_unrepaired.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] .. scripts flow stage_report.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] padding.tcl]

# Repair with the global route's parasitics
# Routed wires around the bank band are longer than the placement's
# estimate: on the first routed layout, setup at SS went from -40.8 ps
# after the tree to -136.0 ps, on SRAM read data whose compare gates lay
# far from the macro's pins. The stock repair after global routing is
# skipped, since its setup repair of every failing endpoint did not end
# at this size; this one repairs slew first (scan_en and test_mode
# free, as after the tree, since routed wires slow the scan_en tree
# beyond the placement's estimate), then setup on the worst
# GRT_SETUP_TNS_PERCENT of the failing endpoints, then hold with scan_en
# free as after the tree. Cells that move are routed again incrementally.
# Route every net again first, with the stage's layers and adjustments
# The incremental route of the repair, started from the guides that the
# database holds, stopped twice on the balanced fourth layout with
# GRT-0183 (heap underflow in the 3D maze) on the same signal net; the
# stage's own repair, which followed its full route in one session, never
# did. The full route takes about 8 minutes.
source [file join [file dirname [info script]] global_route.tcl]

# Take the tree builder's non-default rules off the clock nets
# The builder gives its root nets double spacing. On the balanced fourth
# layout the repair's incremental routes stopped with GRT-0229 (an edge's
# usage below zero, read as 65535) after the full route below, and the
# sign-off tool's closing notes (sky130hd at size) name the rules as the
# cause of such stops (GRT-0183) in repair after global routing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Global route repair: non-default rules taken off $ndr_nets nets"

if { $::env(GRT_REPAIR) } {
  global_route {*}$::route_options -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_repair.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
  report_stage "global route, before repair"

  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design_helper
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing_helper -setup -repair_tns $::env(GRT_SETUP_TNS_PERCENT)
  unset_case_analysis [get_ports scan_en]
  repair_timing_helper -hold
  set_case_analysis 0 [get_ports scan_en]
  global_connect
  detailed_placement
  check_placement -verbose

  # Route every net again only where the incremental route ends congested
  # The incremental route runs no extra rounds: on the third layout, where
  # the first route needed 11 of them, the repair's 590 hold buffers and
  # resized cells left it congested (GRT-0116), and with congestion allowed
  # it says so only by a warning (GRT-0115). A full route after every
  # repair is not the answer either: it lost the repair's gains (setup at
  # SS from -22.1 to -63.0 ps on the third layout, -49.4 to -102.0 ps on
  # the fourth, whose incremental route was clean). The repaired database
  # is kept before a full route, which fails on any overflow it leaves.
  if { [catch { global_route -end_incremental {*}$::route_options } message] } {
    puts "Global route: the incremental route ended congested ($message), routing every net again"
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt_congested.odb
    global_route {*}$::route_options -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  }
  estimate_parasitics -global_routing
  report_stage "global route, after repair"
  write_guides $::env(RESULTS_DIR)/route.guide
}

check_scan_port_buffers
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
