# Supply connectivity of the placed design

set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Stop the flow on any placed cell or macro that the grid does not reach
foreach net {VDD VSS} {
  check_power_grid -net $net
}
