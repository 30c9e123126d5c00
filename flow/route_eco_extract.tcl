# Extraction for the timing repair

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(ROUTE_ECO_MODE)
if { $mode eq "clock" || ($mode eq "func" && ![file exists $::env(RESULTS_DIR)/5_4_route_eco_clock.odb]) } {
  load_design 5_route_pre_eco.odb 5_route.sdc
} elseif { $mode eq "func" } {
  load_design 5_4_route_eco_clock.odb 5_route.sdc
} else {
  load_design 5_4_route_eco_func.odb 5_route.sdc
}
set_thread_count $::env(NUM_CORES)

# Extract the routed wires into a SPEF
# The extraction rewrites the wires in the database, and a route written
# after it gave the detailed router thousands of violations and open pins
# on unchanged nets (DRT-0206), so this session writes only the SPEF.
set start [clock milliseconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_route_eco_$mode.spef
puts "Route ECO: $mode extraction took [format %.0f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
