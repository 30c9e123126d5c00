# Clock arrivals by group: registers behind clock gates, ungated registers
# and SRAM clock pins, one corner a session, for the clock-balance record.
#
# Environment: SKEW_DB, SKEW_SDC, SKEW_CORNER (slow or fast), SKEW_SPEF
# (empty for an estimate), as for the clock skew check.
source [file join $::env(PROJECT_SCRIPTS) flow clock_arrivals.tcl]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach lib_file $::env([string toupper $::env(SKEW_CORNER)]_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(SKEW_DB)
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::env(SKEW_SPEF) ne "" } {
  read_spef $::env(SKEW_SPEF)
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set scene [lindex [sta::scenes] 0]

# Sort the flops by the driver of their clock net
set groups [dict create gated {} ungated {} sram {}]
dict for {pin latency} [flop_clock_latencies core_clk $scene] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set group ungated
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      set group gated
    }
  }
  dict lappend groups $group $latency
}

# Add the SRAM clock pins
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set latency [clock_pin_latency $pin core_clk $scene]
    if { $latency ne "" } { dict lappend groups sram $latency }
  }
}

# Report each group
dict for {group values} $groups {
  set count [llength $values]
  if { $count == 0 } { puts "$group: none"; continue }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  puts [format "%-8s %6d pins  min %6.1f  p10 %6.1f  mean %6.1f  p90 %6.1f  max %6.1f ps" $group $count \
    [lindex $sorted 0] [lindex $sorted [expr {$count / 10}]] $mean \
    [lindex $sorted [expr {$count * 9 / 10}]] [lindex $sorted end]]
}
