# IR hot-spot ECO, routed database

# Read the routed ECO
read_db $::env(RESULTS_DIR)/5_4_route_eco.odb
set block [ord::get_db_block]

# Check the route step's count of violations
# The step appends a line to its report for each run, so the last one is
# this run's.
set route_report $::env(REPORTS_DIR)/5_4_route_eco.rpt
if { ![file exists $route_report] } {
  utl::error FLW 990 "The route step wrote no report ($route_report)."
}
set violations ""
set handle [open $route_report]
foreach line [split [read $handle] \n] {
  regexp {^route: .*, (\d+) violations$} $line -> violations
}
close $handle
if { $violations eq "" } {
  utl::error FLW 991 "$route_report gives no count of violations."
}
puts "ECO: $violations router violations after the route step"
if { $violations > 0 } {
  if { ![info exists ::env(ROUTE_VIOLATIONS_STOP)] || $::env(ROUTE_VIOLATIONS_STOP) } {
    utl::error FLW 992 "The ECO route has $violations violations."
  }
  puts "ECO: the flow goes on with $violations violations (ROUTE_VIOLATIONS_STOP=0)"
}

# Check that every cut net has a wire again
set cut_file $::env(RESULTS_DIR)/ir_eco_cut_nets.txt
set handle [open $cut_file]
set names [split [string trim [read $handle]] \n]
close $handle
set unrouted 0
foreach name $names {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 993 "Cut net $name is not in the routed database."
  }
  if { [$net getWire] eq "NULL" } {
    puts "ECO: $name has no wire"
    incr unrouted
  }
}
if { $unrouted > 0 } {
  utl::error FLW 994 "$unrouted of [llength $names] cut nets are not routed."
}
puts "ECO: all [llength $names] cut nets are routed again"

# Write the ECO database and the DEF for the GDS
write_db $::env(ECO_OUT)
write_def $::env(RESULTS_DIR)/6_final.def
puts "ECO: wrote $::env(ECO_OUT)"
