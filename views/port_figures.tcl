# Port timing figures

# Returns {port figure transition} -> {clock ps}. Setup is how long before
# the capturing edge at the clock port an input must settle, hold how long
# after that edge it must stay: the data delay from the port, the check's
# margin and the capture clock's latency, so any input delay serves.
proc input_figures { ports } {
  set figures {}
  foreach port $ports {
    foreach {figure side} {setup max hold min} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
      if { [llength $ends] == 0 || ![[lindex $ends 0] is_check] } {
        continue
      }
      set end [lindex $ends 0]
      set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      if { $figure eq "setup" } {
        set value [expr {$delay + [$end margin] - [$end target_clk_delay]}]
      } else {
        set value [expr {[$end target_clk_delay] + [$end margin] - $delay}]
      }
      dict set figures [list $port $figure -] [list [get_name [$end target_clk]] [expr {$value * 1e12}]]
    }
  }
  return $figures
}

# Returns {port late|early rise|fall} -> {clock ps}, the arrival at the
# port from a launch at time 0.
proc output_figures { ports } {
  set figures {}
  foreach port $ports {
    foreach {figure side} {late max early min} {
      foreach transition {rise fall} {
        set ends [find_timing_paths -${transition}_to [get_ports $port] -path_delay $side]
        if { [llength $ends] == 0 } {
          continue
        }
        set end [lindex $ends 0]
        set clock [$end target_clk]
        set clock_name [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
        set value [expr {[$end data_arrival_time] * 1e12}]
        dict set figures [list $port $figure $transition] [list $clock_name $value]
      }
    }
  }
  return $figures
}
