# Damage a final database for the negative run of the floorplan check

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set decap [[ord::get_db] findMaster DECAPx10_ASAP7_75t_R]

# Find the first two routed signal nets
set nets {}
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" && [llength [$net getITerms]] > 0 } {
    lappend nets $net
    if { [llength $nets] == 2 } {
      break
    }
  }
}

# Add a 2 um piece of wire on M8 to the first and an M1 segment to the second
foreach net $nets layer {M8 M1} length {2.0 0.5} {
  set pin [[lindex [$net getITerms] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint $x [expr {$y + round($length * $dbu)}]
  $encoder end
  puts "Added a $length um segment on $layer to [$net getName]"
}

# Drop a via to M1 on the second net 20 um east of its pin, off every pin
set net [lindex $nets 1]
set pin [[lindex [$net getITerms] 0] getBBox]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint [expr {[$pin xMax] + 20 * $dbu}] [$pin yMin]
$encoder addTechVia [$tech findVia VIA12]
$encoder end
puts "Added a via to M1 off the pins of [$net getName]"

# Place a decap cell 100 um east of the die
set outside [odb::dbInst_create $block $decap damage_outside]
$outside setLocation [expr {[$die xMax] + 100 * $dbu}] [$die yMin]
$outside setPlacementStatus PLACED
puts "Placed [$outside getName] 100 um east of the die"

# Place a decap cell in the halo left of the first macro
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro $inst
    break
  }
}
set halo_cell [odb::dbInst_create $block $decap damage_halo]
$halo_cell setLocation [expr {[[$macro getBBox] xMin] - [$decap getWidth]}] [[$macro getBBox] yMin]
$halo_cell setPlacementStatus PLACED
puts "Placed [$halo_cell getName] in the halo of [$macro getName]"

global_connect
write_db $::env(DAMAGED_DB)
puts "Wrote $::env(DAMAGED_DB)"
