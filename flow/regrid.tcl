# Power grid rebuild on a saved stage

# The grid is built with the floorplan, but it touches no cell, so a
# change to flow/pdn.tcl can be tried on a placed or clock-tree database
# without placing again. Never on a routed one: the new straps can short
# signal wires.
set stage $::env(REGRID_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
if { [grt::have_routes] } {
  utl::error FLW 970 "$stage.odb is routed."
}
set block [ord::get_db_block]

# Remove the old grid and its pins
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# Build the grid of the current script
source $::env(PDN_TCL)
pdngen
source $::env(POST_PDN_TCL)

write_db $::env(RESULTS_DIR)/$stage.odb
