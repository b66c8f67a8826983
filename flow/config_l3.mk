# Flow settings of the three-lane derivative: those of the four-lane engine,
# with its own netlist, constraints, floorplan and spare cells

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# Design
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/l3/synth/halfbeak.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/halfbeak_l3_func.sdc
export CONSTRAINTS_SDC     = $(SDC_FILE)

# Floorplan
# The outline was sized once, from the first accepted netlist (run r16),
# at 53% of the core and 1.4 times as wide as high, and is kept: the flow
# takes die and core from here and no longer sizes them, and utilization
# at placement is a figure that the floorplan check holds near 53%. Eight
# macros: two edge buffers and the table pairs of three lanes.
override export CORE_UTILIZATION =
export DIE_AREA              = 0 0 159.516 113.94
export CORE_AREA             = 0.54 0.54 158.976 113.4
export FLOORPLAN_UTILIZATION = 53
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/floorplan_l3.tcl
export MACRO_COUNT           = 8

# Spare cells
# Created once the grid is in, at fixed places in islands beside the units.
# Scripts that walk flops or clock pins leave out the instances of the
# table that this step writes.
export POST_PDN_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
export SPARE_CELLS  = $(PROJECT_ROOT)/build/l3/flow/results/asap7/halfbeak/base/spare_cells.tsv

# Placement
# Scan chains keep the flops of one clock gate together, so that few scan
# hops cross between gated branches of the tree and need hold buffers.
export SCAN_ORDER = clock_gate

# Clock tree
# The scan enable tree is repaired for slew with scan_en free, 20% under
# the limit.
export SCAN_ENABLE_SLEW_MARGIN = 20
