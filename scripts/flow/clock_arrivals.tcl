# Clock arrivals at the registers

source [file join [file dirname [info script]] port_registers.tcl]

# Return the latency in ps of the rising clock edge at a register clock
# pin for one scene, midway between its early and late arrival, or an
# empty string where the clock does not reach the pin upright.
proc clock_pin_latency { pin clock_name scene } {
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_scene clock] } {
        continue
      }
      if { $path_scene ne $scene || $clock ne $clock_name } {
        continue
      }
      set time [$path arrival]
      if { $side eq "min" } {
        set early [expr {$early eq "" ? $time : min($early, $time)}]
      } else {
        set late [expr {$late eq "" ? $time : max($late, $time)}]
      }
    }
    $paths finish
  }
  if { $early eq "" || $late eq "" } {
    return ""
  }
  return [expr {($early + $late) / 2 * 1e12}]
}

# Return {pin latency ...} for every flop clock pin of the clock at one
# scene. Clock gates and macros are left out.
proc flop_clock_latencies { clock_name scene } {
  sta::worst_slack_cmd max
  set latencies {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
    set cell [get_cells -of_objects $pin]
    if { [string match ICG* [get_property $cell ref_name]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
      continue
    }
    set latency [clock_pin_latency $pin $clock_name $scene]
    if { $latency ne "" } {
      dict set latencies $pin $latency
    }
  }
  return $latencies
}

# Return {count minimum mean maximum} of a list of numbers
proc spread_of { values } {
  set count [llength $values]
  if { $count == 0 } {
    return {0 0 0 0}
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count [lindex $sorted 0] $mean [lindex $sorted end]]
}
