# Timing repair after the clock tree
#
# A session of its own: in the tree's session, repair_design stopped with
# ORD-2018 on the cells that the hooks had added through the database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] .. scripts flow stage_report.tcl]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] padding.tcl]

# Read the constraints again with the tree in place
# The port budgets count from the registers' mean arrival once the tree is
# built. Drop the timing graph first: set_load on the supply ports, which
# the SDC's get_ports * includes, crashes the timer once the graph exists.
set ::clock_tree_built 1
sta::network_changed
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage "tree built, before repair"

# Buffer the scan and test ports
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_scan_ports BUFx4_ASAP7_75t_R
estimate_parasitics -placement

# Repair slew and capacitance
# Each clock gate's enable now drives its clones too, and scan_en reaches
# the clones' SE pins unbuffered. repair_design leaves a net under case
# analysis alone, so scan_en and test_mode are freed for it: in shift
# they switch, and sign-off holds them to Liberty's limits there.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup
# The clock gates' enables see the tree here for the first time.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_stage "after setup repair"

# Repair hold with scan_en free
# The functional SDC holds scan_en at 0, which leaves the shift paths into
# the scan inputs without a hold check. Freed, they are repaired with the
# functional paths. Setup is not repaired in this state, because scan_en
# would then be timed at the functional clock.
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
set_case_analysis 0 [get_ports scan_en]

# Tie the supply pins of the cells that the repairs added
global_connect

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "after hold repair"

check_scan_port_buffers

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
