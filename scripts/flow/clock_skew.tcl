# Clock skew check

source [file join [file dirname [info script]] clock_arrivals.tcl]

set corner $::env(SKEW_CORNER)
set skew_limit $::env(SKEW_LIMIT_PS)
set spread_limit $::env(PORT_SPREAD_LIMIT_PS)
puts "Clock skew of $::env(SKEW_DB) at the $corner corner"

# Load one corner only
# With both corners in one session, latencies can mix them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(SKEW_DB)
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# Annotate the wires
# A routed database is read with its SPEF; otherwise the wires are estimated
# as in the stage that built them, clock wires on M5.
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::env(SKEW_SPEF) ne "" } {
  puts "Reading $::env(SKEW_SPEF)"
  read_spef $::env(SKEW_SPEF)
} elseif { [grt::have_routes] } {
  puts "Estimating wires from the global route"
  estimate_parasitics -global_routing
} else {
  puts "Estimating wires from the placement, clock wires on M5"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set scene [lindex [sta::scenes] 0]
set failures 0

# Skew at the flops
set latencies [flop_clock_latencies core_clk $scene]
lassign [spread_of [dict values $latencies]] count low mean high
set skew [expr {$high - $low}]
set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
puts [format "%s  global skew %.1f ps over %d flops (latency %.1f to %.1f ps, mean %.1f), limit %s ps" \
  $verdict $skew $count $low $high $mean $skew_limit]
if { $verdict eq "FAIL" } {
  incr failures
}

# Name the earliest and latest flops
set ranked [lsort -real -stride 2 -index 1 $latencies]
foreach {pin latency} [concat [lrange $ranked 0 5] [lrange $ranked end-5 end]] {
  puts [format "      %8.1f ps  %s" $latency [get_full_name $pin]]
}

# Spread of the port registers against their mean
set port_values {}
dict for {side pins} [port_register_sides] {
  set values {}
  foreach pin $pins {
    if { [dict exists $latencies $pin] } {
      lappend values [dict get $latencies $pin]
    }
  }
  lassign [spread_of $values] side_count side_low side_mean side_high
  puts [format "      %s port registers: %d, %.1f to %.1f ps, mean %.1f" \
    $side $side_count $side_low $side_high $side_mean]
  lappend port_values {*}$values
}
lassign [spread_of $port_values] count low mean high
set deviation [expr {max($mean - $low, $high - $mean)}]
set verdict [expr {$deviation <= $spread_limit ? "PASS" : "FAIL"}]
puts [format "%s  port registers within %.1f ps of their mean of %.1f ps (%.1f below, %.1f above), limit %s ps" \
  $verdict $deviation $mean [expr {$mean - $low}] [expr {$high - $mean}] $spread_limit]
if { $verdict eq "FAIL" } {
  incr failures
}

if { $failures > 0 } {
  puts "Clock skew check failed at the $corner corner"
  exit 1
}
puts "Clock skew check passed at the $corner corner"
