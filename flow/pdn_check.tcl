# Grid connectivity

# Stop the flow on a strap, macro or tap cell that the grid does not reach
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
