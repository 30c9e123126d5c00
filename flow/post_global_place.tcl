# After global placement

# Drop the read control region, which only guides global placement
set region [[ord::get_db_block] findRegion read_control]
if { $region == "NULL" } {
  utl::error FLW 913 "The read control region is missing after global placement."
}

# count the members placed outside it
set outside 0
set members 0
foreach box [$region getBoundaries] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if { $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax] } {
        incr outside
      }
      incr members
    }
  }
}
puts "Read control region: $outside of $members members placed outside"
if { $outside > 0.01 * $members } {
  utl::error FLW 915 "The global placer left $outside of $members read control cells outside their region."
}

foreach group [$region getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region

# Connect the supply pins of the buffers that placement added
global_connect

source [file join [file dirname [info script]] scan_stitch.tcl]
