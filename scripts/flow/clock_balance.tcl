# Clock balance on a globally or detail-routed block
#
# The tree builder sizes its stages by its own wire estimate. Routed
# clock wires come out longer, the more so on the long trunks to the east
# edge: on the fourth layout the flops' arrivals at SS spread over 88.7 ps
# after the tree and over 119.3 ps at global route, with the latest
# flops behind the leaf buffers of the east output registers and the
# earliest behind the clock gates of a bank. Most of the spread is held
# by a few hundred leaf drivers (clock gates and the buffers that carry
# the ungated registers), so their loads are moved into a window:
#
# - a late leaf whose driver is an ungated-register buffer hangs its
#   registers on the leaf net above it instead (about 40 ps earlier);
# - where two or more other late leaves (clock gates, leaf buffers) hang
#   on a buffer of eight loads or more, a copy of that buffer on the same
#   input takes them, so that both carry less: on the fourth layout's
#   balanced global route, one such round took the skew at SS from 68.4
#   to 61.1 ps and the port registers from 29.4 to 24.0 ps above their
#   mean;
# - no driver is sized up and none moves up a level: on the same route,
#   a round that sized 45 late drivers up one step spread the flops over
#   77.9 ps instead of 68.4, as larger clock gates and buffers load the
#   nets above them, and moving six leaves onto the net above their
#   buffer made the latest flop 10 ps later;
# - an early leaf gets a buffer after its driver, where its latest load
#   has room for the buffer's delay.
#
# The window is the one of the given width that holds the most leaf
# drivers; the port registers of both edges must also lie within
# port_half_width of a common centre. Latencies are read at one scene,
# the slow one, with whatever parasitics the session has.

source [file join [file dirname [info script]] clock_arrivals.tcl]

# Return the instance driving a net, or NULL
proc clock_balance_driver { net } {
  set iterm [$net getFirstOutput]
  if { $iterm eq "NULL" } {
    return NULL
  }
  return [$iterm getInst]
}

# Return the clock input net of a buffer or clock gate, or ""
proc clock_balance_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return ""
}

# Return the buffer that drives a leaf driver's clock input, or NULL
proc clock_balance_parent { inst } {
  set net [clock_balance_input $inst]
  if { $net eq "" } {
    return NULL
  }
  set parent [clock_balance_driver $net]
  if { $parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]] } {
    return NULL
  }
  return $parent
}

# Split a buffer's load: a copy of it on the same input net takes the
# given loads (leaf drivers' clock inputs)
proc clock_balance_clone { parent iterms index } {
  set block [ord::get_db_block]
  set input [clock_balance_input $parent]
  set clone [odb::dbInst_create $block [$parent getMaster] clock_balance_clone_$index]
  set net [odb::dbNet_create $block clock_balance_clone_net_$index]
  $net setSigType CLOCK
  lassign [$parent getLocation] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect $input
  [$clone findITerm Y] connect $net
  foreach iterm $iterms {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set ::clock_balance_nets [$old getName] 1
  }
  dict set ::clock_balance_nets [$input getName] 1
  dict set ::clock_balance_nets [$net getName] 1
  return 1
}

# Hang the loads of an ungated-register buffer on its input net and
# remove it
proc clock_balance_bypass { inst } {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } { set input [$iterm getNet] }
    if { [$iterm isOutputSignal] } { set output [$iterm getNet] }
  }
  if { $input eq "" || $input eq "NULL" || $output eq "" || $output eq "NULL" } {
    return 0
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  dict set ::clock_balance_nets [$input getName] 1
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

# Put a buffer between a driver and all its loads
# The buffer takes over the driver's net; the driver drives a new net
# with the buffer alone. Plain database edits, as for the other changes,
# so that the timer's parasitics stay those of the session.
proc clock_balance_delay { inst master index } {
  set block [ord::get_db_block]
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set output $iterm
    }
  }
  if { $output eq "" } {
    return 0
  }
  set net [$output getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_balance_delay_$index]
  set new_net [odb::dbNet_create $block clock_balance_net_$index]
  $new_net setSigType CLOCK
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $output disconnect
  $output connect $new_net
  [$buffer findITerm A] connect $new_net
  [$buffer findITerm Y] connect $net
  dict set ::clock_balance_nets [$net getName] 1
  dict set ::clock_balance_nets [$new_net getName] 1
  return 1
}

# Return {pin ...} of the port registers' clock pins, once a session
proc clock_balance_port_pins { } {
  if { ![info exists ::clock_balance_port_pins] } {
    set ::clock_balance_port_pins [dict create]
    dict for {side pins} [port_register_sides] {
      foreach pin $pins {
        dict set ::clock_balance_port_pins [get_full_name $pin] 1
      }
    }
  }
  return $::clock_balance_port_pins
}

# One round: read the arrivals, choose the window and change the leaf
# drivers outside it. Returns the number of changes.
proc clock_balance_round { scene width port_half_width round } {
  set block [ord::get_db_block]
  set latencies [flop_clock_latencies core_clk $scene]
  set port_pins [clock_balance_port_pins]

  # Leaf drivers with their loads' earliest and latest arrival
  set drivers [dict create]
  set port_values {}
  dict for {pin latency} $latencies {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set inst [clock_balance_driver $net]
    if { $inst eq "NULL" } { continue }
    set name [$inst getName]
    set is_port [dict exists $port_pins [get_full_name $pin]]
    if { $is_port } { lappend port_values $latency }
    if { [dict exists $drivers $name] } {
      lassign [dict get $drivers $name] low high port
      dict set drivers $name [list [expr {min($low, $latency)}] [expr {max($high, $latency)}] [expr {$port || $is_port}]]
    } else {
      dict set drivers $name [list $latency $latency $is_port]
    }
  }
  lassign [spread_of [dict values $latencies]] count all_low all_mean all_high
  puts [format "Clock balance round %d: %d flops, %.1f to %.1f ps (skew %.1f), %d leaf drivers" \
    $round $count $all_low $all_high [expr {$all_high - $all_low}] [dict size $drivers]]

  # The window that leaves out the fewest leaf drivers
  set lows {}
  set highs {}
  dict for {name values} $drivers {
    lappend lows [lindex $values 0]
    lappend highs [lindex $values 1]
  }
  if { $all_high - $all_low <= $width } {
    set best_count 0
    set best_low $all_low
  } else {
    set best_count -1
    set best_low 0
    for {set low [expr {floor($all_low)}]} {$low <= ceil($all_high - $width)} {set low [expr {$low + 1}]} {
      set out 0
      foreach l $lows h $highs {
        if { $l < $low || $h > $low + $width } { incr out }
      }
      if { $best_count < 0 || $out < $best_count } {
        set best_count $out
        set best_low $low
      }
    }
  }
  set low $best_low
  set high [expr {$low + $width}]

  # The port registers' window, inside the other
  lassign [spread_of $port_values] port_count port_low port_mean port_high
  set centre [expr {min(max($port_mean, $low + $port_half_width), $high - $port_half_width)}]
  set port_low_limit [expr {$centre - $port_half_width}]
  set port_high_limit [expr {$centre + $port_half_width}]
  puts [format "Clock balance round %d: window %.1f to %.1f ps, %d leaf drivers outside; port registers %.1f to %.1f ps (mean %.1f), window %.1f to %.1f ps" \
    $round $low $high $best_count $port_low $port_high $port_mean $port_low_limit $port_high_limit]

  set changes 0
  set counts [dict create bypassed 0 delayed 0 skipped 0]
  set late_left {}
  set clone_loads [dict create]
  dict for {name values} $drivers {
    lassign $values l h port
    set lo $low
    set hi $high
    if { $port } {
      set lo [expr {max($lo, $port_low_limit)}]
      set hi [expr {min($hi, $port_high_limit)}]
    }
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if { $h > $hi && $l >= $lo } {
      set excess [expr {$h - $hi}]
      if { [string match clock_ungated_buffer* $name] && $excess >= 8 && $l - 45 >= $lo } {
        clock_balance_bypass $inst
        dict incr counts bypassed
        incr changes
      } else {
        set parent NULL
        if { $excess >= 8 } {
          set parent [clock_balance_parent $inst]
        }
        if { $parent ne "NULL" } {
          dict lappend clone_loads [$parent getName] $name
        }
        lappend late_left [list $h [format "%s (%s) %.1f to %.1f ps, window to %.1f%s" $name $master $l $h $hi \
          [expr {$parent ne "NULL" ? ", under [$parent getName]" : ""}]]]
        dict incr counts skipped
      }
    } elseif { $l < $lo && $h <= $hi } {
      # A buffer of about 20 ps (BUFx4) or 30 ps (BUFx2) at SS after the
      # driver, where the leaf's latest load has room for it
      set deficit [expr {$lo - $l}]
      set room [expr {$hi - $h}]
      set cell ""
      if { $deficit <= 18 && $room >= 25 } {
        set cell BUFx4_ASAP7_75t_L
      } elseif { $room >= 36 } {
        set cell BUFx2_ASAP7_75t_L
      }
      if { $cell ne "" && ![dict exists $::clock_balance_done $name] } {
        incr ::clock_balance_index
        clock_balance_delay $inst $cell $::clock_balance_index
        dict set ::clock_balance_done $name 1
        dict incr counts delayed
        incr changes
      } else {
        dict incr counts skipped
      }
    } elseif { $l < $lo || $h > $hi } {
      dict incr counts skipped
    }
  }
  # Other late leaves: where two or more of them hang on a buffer with
  # eight loads or more, a copy of the buffer takes them (at most half
  # its loads), so that both carry less.
  set cloned 0
  set moved 0
  dict for {parent_name names} $clone_loads {
    set parent [$block findInst $parent_name]
    set output [[$parent getFirstOutput] getNet]
    set fanout 0
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } { incr fanout }
    }
    if { [llength $names] < 2 || $fanout < 8 } {
      continue
    }
    set iterms {}
    foreach name [lrange $names 0 [expr {$fanout / 2 - 1}]] {
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] eq $output && [[$iterm getMTerm] getName] in {A CLK} } {
          lappend iterms $iterm
        }
      }
    }
    incr ::clock_balance_index
    clock_balance_clone $parent $iterms $::clock_balance_index
    incr cloned
    incr moved [llength $iterms]
    incr changes [llength $iterms]
  }
  puts "Clock balance round $round: [dict get $counts bypassed] ungated-register buffers taken out,\
[dict get $counts delayed] early leaves delayed, $moved late leaves moved to copies of $cloned buffers,\
[expr {[dict get $counts skipped] - $moved}] leaves left outside"
  foreach entry [lrange [lsort -real -decreasing -index 0 $late_left] 0 7] {
    puts "Clock balance round $round: late leaf left: [lindex $entry 1]"
  }
  return $changes
}

# New cells and nets are numbered on from those of earlier sessions (the
# rounds after global routing, then the route ECO's round), whose names
# the database still holds: a name taken twice makes no cell.
if { ![info exists ::clock_balance_index] } {
  set ::clock_balance_index 0
  foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    if { [regexp {^clock_balance_\w+_(\d+)$} [$object getName] -> number] } {
      set ::clock_balance_index [expr {max($::clock_balance_index, $number)}]
    }
  }
  set ::clock_balance_done [dict create]
  set ::clock_balance_nets [dict create]
}
