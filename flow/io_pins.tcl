# Pin placement by edge

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Pins sit on the centre line of a routing track of their layer
proc track_grid { layer_name axis } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { $axis == "y" } {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]]
}

proc snap_to_track { position grid } {
  lassign $grid origin step
  return [expr {$origin + round(($position - $origin) / $step) * $step}]
}

# Expand a bus into its bits, lowest first
proc bits { name width } {
  set names {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Spread pins along an edge at a whole number of tracks apart, centred on the span
proc spread { names low high grid } {
  lassign $grid origin step
  set count [llength $names]
  set tracks [expr {int(($high - $low) / $count / $step)}]
  if { $tracks < 1 } {
    utl::error FLW 901 "[llength $names] pins do not fit between $low and $high um."
  }
  set pitch [expr {$tracks * $step}]
  set start [expr {($low + $high - ($count - 1) * $pitch) / 2.0}]
  set positions {}
  foreach name $names {
    lappend positions $name [snap_to_track $start $grid]
    set start [expr {$start + $pitch}]
  }
  return $positions
}

set horizontal_layer M4
set vertical_layer M5
set pin_depth 0.192
set pin_width [expr {[[$tech findLayer $horizontal_layer] getWidth] / double($dbu)}]
set edge_margin 2.16

# West edge: the eight lanes, each with its valid, slot and block bits
set west_pins {}
for { set lane 0 } { $lane < 8 } { incr lane } {
  lappend west_pins "lane_valid\[$lane\]"
  for { set bit 0 } { $bit < 7 } { incr bit } {
    lappend west_pins "lane_slot\[[expr {7 * $lane + $bit}]\]"
  }
  for { set bit 0 } { $bit < 66 } { incr bit } {
    lappend west_pins "lane_block\[[expr {66 * $lane + $bit}]\]"
  }
}

# East edge: four output pairs from the south, then the credit returns at the north
set east_pins {}
for { set pair 0 } { $pair < 4 } { incr pair } {
  lappend east_pins "out_valid\[$pair\]"
  for { set bit 0 } { $bit < 5 } { incr bit } {
    lappend east_pins "out_client\[[expr {5 * $pair + $bit}]\]"
  }
  for { set bit 0 } { $bit < 132 } { incr bit } {
    lappend east_pins "out_block\[[expr {132 * $pair + $bit}]\]"
  }
}
for { set credit 0 } { $credit < 4 } { incr credit } {
  lappend east_pins "credit_valid\[$credit\]"
  for { set bit 0 } { $bit < 5 } { incr bit } {
    lappend east_pins "credit_client\[[expr {5 * $credit + $bit}]\]"
  }
}

set y_grid [track_grid $horizontal_layer y]
set low $edge_margin
set high [expr {$die_height - $edge_margin}]
# Give each pin by its centre, half its depth inside the edge
set inset [expr {$pin_depth / 2}]
foreach { name y } [spread $west_pins $low $high $y_grid] {
  place_pin -pin_name $name -layer $horizontal_layer -location [list $inset $y] \
    -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
}
foreach { name y } [spread $east_pins $low $high $y_grid] {
  place_pin -pin_name $name -layer $horizontal_layer -location [list [expr {$die_width - $inset}] $y] \
    -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
}

# South edge: core_clk at the middle, the ring input side to its west and
# the reset, test controls and ring output to its east
set x_grid [track_grid $vertical_layer x]
set pin_width [expr {[[$tech findLayer $vertical_layer] getWidth] / double($dbu)}]
set middle [snap_to_track [expr {$die_width / 2.0}] $x_grid]
set south_pitch 0.576
set south_positions [list core_clk $middle]

set west_of_clock [concat ring_rst_n ring_clk ring_in_valid [bits ring_in_data 8]]
set x [expr {$middle - [llength $west_of_clock] * $south_pitch}]
foreach name $west_of_clock {
  lappend south_positions $name $x
  set x [expr {$x + $south_pitch}]
}

set east_of_clock [concat core_rst_n test_mode scan_en ring_out_valid [bits ring_out_data 8]]
set x [expr {$middle + $south_pitch}]
foreach name $east_of_clock {
  lappend south_positions $name $x
  set x [expr {$x + $south_pitch}]
}

# Put each chain's scan_in and scan_out side by side at the foot of its
# sixteenth of the die, where the stitcher starts and ends the chain.
set chains 16
for { set chain 0 } { $chain < $chains } { incr chain } {
  set foot [expr {($chain + 0.5) * $die_width / $chains}]
  lappend south_positions "scan_in\[$chain\]" [expr {$foot - $south_pitch / 2}]
  lappend south_positions "scan_out\[$chain\]" [expr {$foot + $south_pitch / 2}]
}

# Stop if a small die crowds the middle group into the scan pins
set previous -1e9
foreach x [lsort -real [dict values $south_positions]] {
  if { $x - $previous < $south_pitch / 2 } {
    utl::error FLW 903 [format "South pins closer than %.3f um at x = %.3f um." [expr {$south_pitch / 2}] $x]
  }
  set previous $x
}

foreach { name x } $south_positions {
  place_pin -pin_name $name -layer $vertical_layer \
    -location [list [snap_to_track $x $x_grid] $inset] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
}

# Fail on any port left without a place
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 902 "Port [$bterm getName] has no pin placement."
  }
}
puts "Placed [llength $west_pins] west, [llength $east_pins] east and\
  [expr {[llength $south_positions] / 2}] south pins."
