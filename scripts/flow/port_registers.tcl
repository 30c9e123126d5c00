# Port registers

# Return the clock pins of the registers that the given input ports reach
# and that drive the given output ports, as STA pins. Paths are traced by
# the timer, so logic between a port and its register counts too. Clock
# gates on these paths are no registers and are left out.
proc port_register_clock_pins { inputs outputs } {
  set cells {}
  if { [llength $inputs] > 0 } {
    foreach path [find_timing_paths -from $inputs -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path endpoint]
      if { ![get_property $pin is_port] } {
        lappend cells [get_cells -of_objects $pin]
      }
    }
  }
  if { [llength $outputs] > 0 } {
    foreach path [find_timing_paths -to $outputs -group_path_count 1000000 \
                    -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
      set pin [get_property $path startpoint]
      if { ![get_property $pin is_port] } {
        lappend cells [get_cells -of_objects $pin]
      }
    }
  }

  set pins {}
  foreach cell [lsort -unique $cells] {
    if { [string match ICG* [get_property $cell ref_name]] } {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
      lappend pins $pin
    }
  }
  return $pins
}

# Return the port register clock pins of the west edge (lanes in) and of
# the east edge (credits in, pairs out), as a dictionary by side
proc port_register_sides { } {
  return [dict create \
    west [port_register_clock_pins [get_ports -quiet lane_*] {}] \
    east [port_register_clock_pins [get_ports -quiet credit_*] [get_ports -quiet out_*]]]
}
