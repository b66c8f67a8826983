# Power grid checks on the final database

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis; they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Every supply pin of every cell, fillers and repair buffers included, on
# its net, and each net's grid joined.
global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
