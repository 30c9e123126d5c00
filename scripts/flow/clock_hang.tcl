# Hang the SRAMs on the register tree
#
# The tree builder puts SRAMs on a macro tree of its own, which clocks them
# well ahead of their registers. The pre-CTS hook takes their clock pins off
# the tree, and hang_srams hangs them on the built register tree.

# Tell whether a master is a buffer, by its Liberty cell
proc is_buffer_master { master } {
  if { ![info exists ::buffer_masters($master)] } {
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    set ::buffer_masters($master) [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
  }
  return $::buffer_masters($master)
}

# Return the leaf nets of the register tree under core_clk
# Walk down from core_clk through the tree's buffers. A net that clocks a
# register or a clock gate is a leaf. Dummy loads have no output net.
proc register_tree_leaves { } {
  set block [ord::get_db_block]
  set root_net [[$block findBTerm core_clk] getNet]
  set leaves {}
  set pending [list $root_net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![is_buffer_master $master] } {
        set leaf 1
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if { $output != "NULL" } {
        lappend pending $output
      }
    }
    if { $leaf && $net != $root_net } {
      lappend leaves $net
    }
  }
  puts "Register tree: [llength $leaves] leaf nets"
  return $leaves
}

# Return the leaf net whose driver lies nearest to a point, in dbu
proc nearest_leaf { leaves x y } {
  set best ""
  set best_distance 1e30
  foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Hang each SRAM on the register tree
# Take the leaf buffer nearest the SRAM's clock pin and give the SRAM a
# buffer of the same cell from the same parent net, so that the SRAM is
# clocked about when the leaf's registers are. The leaf itself would slow
# down, because the SRAM clock pin has the load of some 40 flops.
proc hang_srams { leaves {from_leaf 0} } {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set sram_pins {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master isBlock] } {
        set macros [get_cells -quiet -hierarchical -filter "ref_name == [$master getName]" *]
        lappend sram_pins {*}[get_pins -quiet -of_objects $macros -filter "is_clock==1"]
      }
    }
  }
  set hung 0
  foreach pin $sram_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if { [$iterm getNet] != "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [nearest_leaf $leaves $pin_x $pin_y] best best_distance
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    if { $from_leaf } {
      set parent $best
    }
    set macro [$iterm getInst]
    set box [$macro getBBox]
    set outward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -2.0 : 2.0}]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clock_sram_buffer_$hung]
    $buffer setLocation [expr {round($pin_x + $outward * $dbu)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_sram_$hung]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    incr hung
    puts [format "  %s: beside leaf %s (%.1f um away), fed from %s" [$macro getName] \
      [$leaf_buffer getName] [expr {$best_distance / $dbu}] [$parent getName]]
  }
  return $hung
}

# Drive each clock gate's registers from the gate itself
# The builder grows a subtree of one or two buffers even behind a gate of
# 16 registers, and its gated registers then came 85 ps after the others.
# The subtree's buffers are removed and the registers joined to the gate.
proc flatten_gated_subtrees { } {
  set block [ord::get_db_block]
  set removed 0
  set gates 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated == "NULL" } {
      continue
    }
    set buffers {}
    set sinks {}
    set pending [list $gated]
    while { [llength $pending] > 0 } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set sink [$iterm getInst]
        if { [is_buffer_master [[$sink getMaster] getName]] } {
          lappend buffers $sink
          set output [[$sink getFirstOutput] getNet]
          if { $output != "NULL" } {
            lappend pending $output
          }
        } elseif { $net != $gated } {
          lappend sinks $iterm
        }
      }
    }
    if { [llength $buffers] == 0 } {
      continue
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $gated
    }
    foreach buffer $buffers {
      set output [[$buffer getFirstOutput] getNet]
      odb::dbInst_destroy $buffer
      if { $output != "NULL" } {
        odb::dbNet_destroy $output
      }
    }
    incr removed [llength $buffers]
    incr gates
  }
  puts "Removed $removed subtree buffers behind $gates clock gates"
}

# Delay the ungated registers by one buffer
# A clock gate adds its own delay ahead of its registers, and the builder,
# run with -no_insertion_delay, clocks the gates about when it clocks the
# ungated registers, so the gated registers came 27 ps late and most
# hold repair was on scan paths between the two kinds. Each leaf net's
# ungated registers move behind a buffer of their own at their middle.
proc delay_ungated_registers { leaves master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    error "No master $master_name for the ungated registers."
  }
  set added 0
  set moved 0
  foreach net $leaves {
    set registers {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if { [string match ICG* $name] || [is_buffer_master $name] || [[$inst getMaster] isBlock] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend registers $iterm
    }
    if { [llength $registers] == 0 } {
      continue
    }
    set count [llength $registers]
    set buffer [odb::dbInst_create $block $master clock_ungated_buffer_$added]
    $buffer setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block clock_ungated_$added]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $delayed
    }
    incr added
    incr moved $count
  }
  puts "Delayed $moved ungated registers behind $added buffers of $master_name"
  return $added
}
