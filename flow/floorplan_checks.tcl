# Supply check of the finished floorplan
# Macros and taps are the only placed cells yet; each must reach the grid.

# M8 and M9 carry no resistance in the platform's values, which the grid
# check needs; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
