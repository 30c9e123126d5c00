# Before the clock tree

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, well above M5's 19, where the
# tree's upper levels run. The builder sizes its stages by this estimate.
set_wire_rc -clock -layer M5

# Check the clock entry
set entry [[$block findBTerm core_clk] getBBox]
set die [$block getDieArea]
set entry_x [expr {([$entry xMin] + [$entry xMax]) / 2 / $dbu}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2 / $dbu}]
puts [format "core_clk enters at x = %.3f um on the south edge, %.3f um from its middle" \
  $entry_x [expr {$entry_x - $middle_x}]]
if { [$entry yMin] > [$die yMin] || abs($entry_x - $middle_x) > 10.0 } {
  utl::warn FLW 920 "core_clk does not enter at the middle of the south edge."
}

# Take the SRAM clock pins off the tree
# The builder puts macros on a tree of their own, which clocks them well
# ahead of their registers. post_cts.tcl hangs them on the register tree.
set taken 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { ![$master isBlock] } {
      continue
    }
    set macros [get_cells -quiet -hierarchical -filter "ref_name == [$master getName]" *]
    foreach pin [get_pins -quiet -of_objects $macros -filter "is_clock==1"] {
      [sta::sta_to_db_pin $pin] disconnect
      incr taken
    }
  }
}
puts "Took $taken SRAM clock pins off the tree"

# Clone the clock gates
source [file join [file dirname [info script]] clock_gates.tcl]

# Pad the cells with M2 shapes for the tree's legalization
source [file join [file dirname [info script]] padding.tcl]
