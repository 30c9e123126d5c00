# Global route again on a repaired database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] .. scripts flow stage_report.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] global_route.tcl]
set_propagated_clock [all_clocks]

# Route every net with the full congestion rounds
global_route {*}$::route_options -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_reroute.rpt
estimate_parasitics -global_routing
report_stage "global route, routed again"
check_scan_port_buffers

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
