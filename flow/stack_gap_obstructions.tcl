# Obstructions in the gaps of the side-data stacks

# The two side-data macros of a stack stand 0.096 um apart
# (flow/macro_placement.tcl), and each blocks M1 to M4 up to its edge. An
# M4 wire through that gap lies 0.036 um from both blockages, where the
# rule asks 0.072 um. The detailed route of 7eed9d7 ended with exactly
# such a wire, a scan enable net crossing the stack of banks 4 and 5, so
# the gaps are blocked for routing on the layers that the macros block.
proc block_stack_gaps { } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set widest_gap [expr {round(1.0 * $dbu)}]

  # Keep the obstructions 1 um from the pin edges
  # The upper macro's lowest pin lies 0.048 um above the gap, so an
  # obstruction that reached the pin edge put that pin's wire 0.036 um
  # from it (M4 spacing at side_read[0] of banks 0, 2 and 4). A wire that
  # crosses the stack must still pass the middle of the gap.
  set pin_clearance [expr {round(1.0 * $dbu)}]

  # Collect the side-data macros
  set side {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "fakeram7_256x32" } {
      lappend side $inst
    }
  }

  # Find the pairs with the same columns, one just above the other
  set gaps {}
  foreach lower $side {
    set low [$lower getBBox]
    foreach upper $side {
      set high [$upper getBBox]
      if { [$high xMin] != [$low xMin] || [$high xMax] != [$low xMax] } {
        continue
      }
      set gap [expr {[$high yMin] - [$low yMax]}]
      if { $gap > 0 && $gap < $widest_gap } {
        lappend gaps [list [expr {[$low xMin] + $pin_clearance}] [$low yMax] \
          [expr {[$low xMax] - $pin_clearance}] [$high yMin]]
      }
    }
  }

  # Block each gap on M1 to M4, unless an earlier stage did
  set layers {M1 M2 M3 M4}
  set added 0
  foreach gap $gaps {
    lassign $gap x1 y1 x2 y2
    foreach name $layers {
      set layer [$tech findLayer $name]
      set found 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if { [$box getTechLayer] eq $layer && [$box xMin] == $x1 && [$box yMin] == $y1
             && [$box xMax] == $x2 && [$box yMax] == $y2 } {
          set found 1
          break
        }
      }
      if { !$found } {
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
        incr added
      }
    }
  }
  puts "Stack gaps: [llength $gaps] found, $added obstructions added on [join $layers {, }]"
  return [llength $gaps]
}
