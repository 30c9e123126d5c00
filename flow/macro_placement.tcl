# Bank band placement

# The band runs across the middle of the die. Each bank has a north-south
# channel of its own that both of its macros face, the payload macro from
# one side and the side-data macro from the other. The side-data macros of
# banks 2k and 2k+1 share one column: the upper one faces west into the
# channel of bank 2k, the lower one faces east into the channel of bank 2k+1.
#
#   | P0 |ch0| S0 / S1 |ch1| P1 || P2 |ch2| S2 / S3 |ch3| P3 || P4 ... | P6 |ch6| S6 |
#
# Address and control pins sit at the top of each pin edge, write data in
# its upper half and read data in its lower half, so the write strip lies
# north of the band and the read strip south of it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set channel_width 10.0
set halo 1.0
set back_gap [expr {2 * $halo}]
set site_width 0.054
set band_grid 2.16
# The upper side-data macro of each stack stands this far above the lower
# one. Its lowest pin (rd_out[0]) lies 0.048 um above its foot, and the
# lower macro's M4 blockage covers it to its top, so with the two abutted
# the wire on that pin was 0.048 um from a wide M4 shape, where the rule
# asks 0.072 um: the first route that converged kept exactly these three
# markers, one for each stack (runs/2026-12-26_fourth_route.rst). Two M4
# pitches keep every pin on an M4 track.
set stack_gap 0.096

proc microns { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap { value step } {
  return [expr {round($value / $step) * $step}]
}

# Find the macros by master and take the bank number from the instance path
set payload {}
set side {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { ![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank] } {
    utl::error FLW 911 "Macro [$inst getName] is not under g_bank\[B\]."
  }
  switch [$master getName] {
    fakeram_256x128 { dict set payload $bank $inst }
    fakeram7_256x32 { dict set side $bank $inst }
    default { utl::error FLW 912 "Unexpected macro [$master getName] at [$inst getName]." }
  }
}
set banks [lsort -integer [dict keys $payload]]
if { [llength $banks] != 7 || [lsort -integer [dict keys $side]] != $banks } {
  utl::error FLW 913 "Expected a payload and a side-data macro in each of banks 0 to 6."
}

set payload_width [microns [[[dict get $payload 0] getMaster] getWidth]]
set band_height [microns [[[dict get $payload 0] getMaster] getHeight]]
set side_width [microns [[[dict get $side 0] getMaster] getWidth]]
set side_height [microns [[[dict get $side 0] getMaster] getHeight]]

# List the columns from west to east
set columns {}
foreach bank $banks {
  if { $bank % 2 == 1 } {
    continue
  }
  set partner [expr {$bank + 1}]
  lappend columns [list payload $bank MY] channel
  if { [dict exists $payload $partner] } {
    lappend columns [list stack $bank $partner] channel [list payload $partner R0]
  } else {
    lappend columns [list stack $bank]
  }
  if { [dict exists $payload [expr {$bank + 2}]] } {
    lappend columns gap
  }
}

# Size the band and centre it on the core
set widths [dict create channel $channel_width gap $back_gap payload $payload_width stack $side_width]
set band_width 0.0
foreach column $columns {
  set band_width [expr {$band_width + [dict get $widths [lindex $column 0]]}]
}
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set band_left [expr {$core_left + [snap [expr {($core_right - $core_left - $band_width) / 2.0}] $site_width]}]

# Put the band's foot on a multiple of both the row height and the M4 pitch,
# so that rows meet it squarely and every macro pin lies on an M4 track.
set die_middle [expr {([microns [$die yMin]] + [microns [$die yMax]]) / 2.0}]
set band_bottom [snap [expr {$die_middle - $band_height / 2.0}] $band_grid]
set band_top [expr {$band_bottom + $band_height}]

puts [format "Band: %.3f x %.3f um at (%.3f, %.3f), die middle at y = %.3f" \
  $band_width $band_height $band_left $band_bottom $die_middle]

proc place_bank_macro { inst x y orient halo } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo_dbu [expr {round($halo * $dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  puts [format "  %-16s %-2s at (%8.3f, %7.3f)  %s" [[$inst getMaster] getName] $orient $x $y [$inst getName]]
}

set x $band_left
foreach column $columns {
  switch [lindex $column 0] {
    payload {
      lassign $column kind bank orient
      place_bank_macro [dict get $payload $bank] $x $band_bottom $orient $halo
    }
    stack {
      lassign $column kind upper lower
      place_bank_macro [dict get $side $upper] $x [expr {$band_top - $side_height + $stack_gap}] R0 $halo
      if { $lower != "" } {
        place_bank_macro [dict get $side $lower] $x $band_bottom MY $halo
      }
    }
  }
  set x [expr {$x + [dict get $widths [lindex $column 0]]}]
}

# Block the gaps between the stacked side-data macros for routing
source [file join [file dirname [info script]] stack_gap_obstructions.tcl]
if { [block_stack_gaps] != [expr {[llength $banks] / 2}] } {
  utl::error FLW 914 "Expected a stack gap for each pair of side-data macros."
}
