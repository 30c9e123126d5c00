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
  set report $::env(REPORTS_DIR)/congestion_post_repair.rpt
  file delete -force $report
  global_route -end_incremental -allow_congestion -congestion_report_file $report

  # Route every net again where the incremental route left overflow
  # The incremental route runs no extra rounds: on the third layout, where
  # the first route needed 11 of them, the repair's 590 hold buffers and
  # resized cells left it congested (GRT-0116) and the stage was lost. The
  # repaired database is kept before the full route, which fails on any
  # overflow that it cannot remove.
  set congested 0
  if { [file exists $report] } {
    set handle [open $report r]
    set congested [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  if { $congested > 0 } {
    puts "Global route: $congested congested regions after the incremental route, routing again"
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt_congested.odb
    global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_rerouted.rpt
  }
  estimate_parasitics -global_routing
  report_stage "global route, after repair"
  write_guides $::env(RESULTS_DIR)/route.guide
}
check_scan_port_buffers
