# After global routing

source [file join [file dirname [info script]] .. scripts flow stage_report.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] padding.tcl]

report_stage "global route"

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
if { $::env(GRT_REPAIR) } {
  global_route -start_incremental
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
  global_route -end_incremental -allow_congestion

  # Route every net again after the repair
  # The incremental route runs no extra rounds, and it can end congested:
  # on the third layout, where the first route needed 11 of them, the
  # repair's 590 hold buffers and resized cells left it so (GRT-0116, and
  # GRT-0115 with congestion allowed, without a report of where). The
  # repaired database is kept, and the full route fails on any overflow
  # that it cannot remove.
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  estimate_parasitics -global_routing
  report_stage "global route, after repair"
  write_guides $::env(RESULTS_DIR)/route.guide
}
check_scan_port_buffers
