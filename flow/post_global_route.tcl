# After global routing

source [file join [file dirname [info script]] .. scripts flow stage_report.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] padding.tcl]

report_stage "global route"

# Balance the clock tree on the global route's wires
# The tree builder's wire estimate is short of the routed clock wires,
# most of all on the trunks to the east edge (skew at SS 88.7 ps after
# the tree, 119.3 ps at global route on the fourth layout). Each round
# reads the arrivals, changes the leaf drivers outside the window
# (scripts/flow/clock_balance.tcl), legalizes and routes the changed
# nets, so that the next round reads their wires. Nothing has been
# repaired yet, so a route of every net loses nothing where the
# incremental one ends congested. The repair runs in a session of its
# own (flow/grt_repair.tcl): in this one, after the balance's database
# edits, repair_design stopped with EST-0104 (inconsistent parasitics
# state), and in a new session on the same database it did not.
if { $::env(CLOCK_BALANCE_ROUNDS) > 0 } {
  source [file join [file dirname [info script]] .. scripts flow clock_balance.tcl]
  for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    global_route -start_incremental
    set changes [clock_balance_round slow $::env(CLOCK_BALANCE_WIDTH) \
      $::env(CLOCK_BALANCE_PORT_HALF_WIDTH) $round]
    if { $changes == 0 } {
      global_route -end_incremental
      break
    }
    global_connect
    detailed_placement
    if { [catch { global_route -end_incremental } message] } {
      puts "Clock balance: the incremental route ended congested ($message), routing every net again"
      global_route -congestion_iterations 30 \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance.rpt
    }
    estimate_parasitics -global_routing
  }
  report_stage "global route, after clock balance"
}
check_scan_port_buffers
