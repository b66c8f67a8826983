# Settings of the three-lane derivative with a utilization target five
# points above its own, which the placed layout cannot meet
export FLOORPLAN_UTILIZATION = 58
