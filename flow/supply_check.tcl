# Every supply shape, macro rails included, must join the grid.
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net has unconnected shapes"
  }
}
