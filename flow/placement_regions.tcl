# Placement region of the read control

# The write side does not fit north of the bank band at the placement
# density, so the global placer spread it over the whole die and tore each
# client context apart between the write queue and the configuration
# registers. The contexts, the read arbiter and the credit input are
# therefore kept south of the band, between its outer macro edges. A strip
# along the south edge stays free for the configuration registers, the ring
# stop and the register bridge. The region only guides global placement and
# is removed after it (flow/post_global_place.tcl), so that the buffers and
# clock cells added later can sit among these cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# find the bank band
set band_west {}
set band_east {}
set band_south {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { $band_west == {} || [$box xMin] < $band_west } {
    set band_west [$box xMin]
  }
  if { $band_east == {} || [$box xMax] > $band_east } {
    set band_east [$box xMax]
  }
  if { $band_south == {} || [$box yMin] < $band_south } {
    set band_south [$box yMin]
  }
}
if { $band_west == {} } {
  utl::error FLW 911 "No macros found for the read control region."
}

# leave the macro row halo (flow/config.mk) and the south strip
set halo [expr {round(1.08 * $dbu)}]
set south_strip [expr {round(14.0 * $dbu)}]
set region_box [list $band_west [expr {[$core yMin] + $south_strip}] \
  $band_east [expr {$band_south - $halo}]]

set region [odb::dbRegion_create $block read_control]
odb::dbBox_create $region {*}$region_box
set group [odb::dbGroup_create $region read_control]

# add the units by instance name
# The credit port registers stay out, so that they are placed at the east
# edge with the other port registers.
set members 0
array set unit_area {u_client_context 0 u_read_arbiter 0 u_credit_input 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^(u_client_context|u_read_arbiter|u_credit_input)/} $name -> unit] } {
    continue
  }
  if { [string match u_credit_input/valid_q* $name] || [string match u_credit_input/client_q* $name] } {
    continue
  }
  $group addInst $inst
  incr members
  set master [$inst getMaster]
  set unit_area($unit) [expr {$unit_area($unit) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# check that whole units were found and that they fit
set region_area [expr {([lindex $region_box 2] - [lindex $region_box 0]) \
  * ([lindex $region_box 3] - [lindex $region_box 1]) / double($dbu * $dbu)}]
set member_area 0
foreach unit [array names unit_area] {
  puts [format "Read control region: %s %.1f um2" $unit $unit_area($unit)]
  set member_area [expr {$member_area + $unit_area($unit)}]
}
if { $unit_area(u_client_context) < 2500 || $unit_area(u_read_arbiter) < 1700 } {
  utl::error FLW 912 "The read control region found only part of its units."
}
if { $member_area > $::env(PLACE_DENSITY) * $region_area } {
  utl::error FLW 914 [format "The read control units (%.0f um2) do not fit their region (%.0f um2) at the placement density." \
    $member_area $region_area]
}
puts [format "Read control region: %d instances, %.0f um2 in %.0f um2 at (%.2f %.2f) (%.2f %.2f) um" \
  $members $member_area $region_area \
  [expr {[lindex $region_box 0] / double($dbu)}] [expr {[lindex $region_box 1] / double($dbu)}] \
  [expr {[lindex $region_box 2] / double($dbu)}] [expr {[lindex $region_box 3] / double($dbu)}]]
