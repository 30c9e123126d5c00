# Hold repair in scan shift, after the tree's own repair
#
# In shift, test_mode clocks the ring domain from core_clk through the
# clock mux, so paths into the ring stop's and its reset synchronizer's
# registers become core_clk paths with the mux's latency at their
# capture end. The functional repair sees them as ring_clk paths and
# leaves their hold alone (scan_in[7] to the ring stop missed hold by
# 198.5 ps at SS on the first routed layout, the ring reset's removal by
# 190 ps). A session of its own reads the shift constraints, which can't
# be laid over the functional ones in one session, and repairs hold only:
# hold buffers add delay, so the functional repair's hold stays met.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source [file join [file dirname [info script]] .. scripts flow stage_report.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] padding.tcl]

set ::clock_tree_built 1
source $::env(SHIFT_SDC_FILE)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage "shift mode, before hold repair"

repair_timing_helper -hold

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "shift mode, after hold repair"
check_scan_port_buffers

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
