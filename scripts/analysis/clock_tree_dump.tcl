# Dump the clock tree of core_clk with arrivals, for balancing studies
#
# One line a tree cell or sink: kind, instance, master, x and y (um), the
# driving instance of its clock input, and the latency of the rising edge
# at its clock input (ps, one corner).
#
# Environment: SKEW_DB, SKEW_SDC, SKEW_CORNER (slow or fast), SKEW_SPEF
# (empty for an estimate), DUMP_FILE.
source [file join $::env(PROJECT_SCRIPTS) flow clock_arrivals.tcl]
source [file join $::env(PROJECT_SCRIPTS) flow clock_hang.tcl]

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
sta::worst_slack_cmd max

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(DUMP_FILE) w]
puts $out "kind\tinst\tmaster\tx\ty\tdriver\tlatency\tfanout\tnet_wl"

# Walk the tree from the clock port
set root_net [[$block findBTerm core_clk] getNet]
set pending [list [list $root_net port]]
while { [llength $pending] > 0 } {
  lassign [lindex $pending 0] net driver
  set pending [lrange $pending 1 end]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { lappend loads $iterm }
  }
  set fanout [llength $loads]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set mterm [[$iterm getMTerm] getName]
    set pin ""
    foreach candidate [get_pins -of_objects [get_cells [$inst getName]]] {
      if { [get_property $candidate lib_pin_name] eq $mterm } { set pin $candidate }
    }
    set latency [clock_pin_latency $pin core_clk $scene]
    set kind sink
    if { [is_buffer_master $master] || [string match INV* $master] } {
      set kind buffer
    } elseif { [string match ICG* $master] } {
      set kind gate
    } elseif { [[$inst getMaster] isBlock] } {
      set kind sram
    }
    puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%s\t%s\t%d" $kind [$inst getName] $master \
      [expr {$x / $dbu}] [expr {$y / $dbu}] $driver $latency $fanout]
    if { $kind eq "buffer" || $kind eq "gate" } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [list [$output getNet] [$inst getName]]
        }
      }
    }
  }
}
close $out
puts "Wrote $::env(DUMP_FILE)"
