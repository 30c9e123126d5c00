# Scan chain stitching by location

# The die is cut into SCAN_CHAINS vertical strips holding equal numbers of
# scan flops, and chain i runs through strip i: up its west half and down its
# east half, snaking across bins of a few rows, from scan_in[i] to
# scan_out[i] at the strip's foot. SDFH has only QN, so each stage inverts;
# the chain file records which cells hold the shifted bit inverted.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set bin_height [expr {round(2.16 * $dbu)}]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $flops]
if { $total < $chains } {
  utl::error FLW 951 "Only $total scan flops for $chains chains."
}

# Order a list of {inst x y} up (direction 1) or down (-1) in bins, snaking in x
proc snake { flops bin_height direction } {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set bin [expr {$direction * ($y / $bin_height)}]
    set along [expr {$bin % 2 == 0 ? $x : -$x}]
    lappend keyed [list $bin $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Cut the flops into strips by x and order each strip as a U
set by_x [lsort -integer -index 1 [lsort -integer -index 2 $flops]]
set chain_cells {}
set start 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set end [expr {($chain + 1) * $total / $chains}]
  set strip [lrange $by_x $start [expr {$end - 1}]]
  set half [expr {[llength $strip] / 2}]
  set up [snake [lrange $strip 0 [expr {$half - 1}]] $bin_height 1]
  set down [snake [lrange $strip $half end] $bin_height -1]
  set cells {}
  foreach flop [concat $up $down] {
    lappend cells [lindex $flop 0]
  }
  lappend chain_cells $cells
  set start $end
}

# Return the source of a flop's clock: the port or the cell that the clock
# pin reaches through buffers and clock gates
proc clock_source { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$cell findITerm CLK] getNet]
    } elseif { [string match BUF* $master] } {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$cell getName]
    }
  }
  return ""
}

# End each chain on a core_clk flop that is not a synchronizer stage
# In func and bist the ring stop's flops run on ring_clk, and a chain that
# ended on one would carry a ring_clk signal to a scan output that the
# constraints time on core_clk. The plan (Test) keeps synchronizer stages
# off the ends of a chain. The last flop of such a chain that meets both is
# moved to its end.
proc chain_end_ok { inst } {
  expr {[clock_source $inst] eq "core_clk" && ![string match *sync_stage* [$inst getName]]}
}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set cells [lindex $chain_cells $chain]
  if { [chain_end_ok [lindex $cells end]] } {
    continue
  }
  for { set index [expr {[llength $cells] - 2}] } { $index >= 0 } { incr index -1 } {
    if { [chain_end_ok [lindex $cells $index]] } {
      break
    }
  }
  if { $index < 0 } {
    utl::error FLW 954 "Scan chain $chain has no core_clk flop outside the synchronizers."
  }
  set last [lindex $cells $index]
  puts "Scan chain $chain: [[lindex $cells end] getName] may not end it; [$last getName] moves to the end"
  lset chain_cells $chain [concat [lreplace $cells $index $index] [list $last]]
}

# Return the net on a port, creating it for a port that drives nothing
proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 952 "Port $name is missing."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Take the pin or port that feeds scan_out off its old driver, removing a
# tie cell left with nothing to drive, and return it as an iterm or bterm.
proc scan_out_sink { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set sink $bterm
  set net [$bterm getNet]
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set sink [[$iterm getInst] findITerm A]
        set net [$sink getNet]
      }
    }
  }
  if { $net != "NULL" } {
    $sink disconnect
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1
           && [llength [$net getBTerms]] == 0 } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        break
      }
    }
  }
  return $sink
}

# Stitch each chain and write the chain file
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set out [open $chain_file w]
puts $out "# Scan chains of qufu_fxrx in shift order from scan_in, written after global placement."
puts $out "# Shift with test_mode and scan_en high. An SDFH drives the complement of its SI"
puts $out "# on QN, so the value a cell holds (the complement of its QN) is the scan_in bit"
puts $out "# inverted where the second column is 1, and a chain with 'inverted 1' gives the"
puts $out "# complement of its scan_in bits at scan_out."
puts $out "# chain N scan_in scan_out length L inverted I, then: position inverted instance"
for { set chain 0 } { $chain < $chains } { incr chain } {
  set cells [lindex $chain_cells $chain]
  set net [port_net "scan_in\[$chain\]"]
  foreach inst $cells {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      utl::error FLW 953 "Scan flop [$inst getName] drives nothing."
    }
  }
  set sink [scan_out_sink "scan_out\[$chain\]"]
  $sink connect $net

  set length [llength $cells]
  puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length inverted [expr {$length % 2}]"
  set position 0
  foreach inst $cells {
    puts $out "  $position [expr {$position % 2}] [string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $out

set lengths {}
foreach cells $chain_cells {
  lappend lengths [llength $cells]
}
puts "Scan stitch: $total flops in $chains chains of [tcl::mathfunc::min {*}$lengths]\
  to [tcl::mathfunc::max {*}$lengths], written to $chain_file"
