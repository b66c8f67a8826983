# Flow settings of the memory BIST revision: those of the lower-power
# revision, with its own netlist and constraints, and release 1.5's floorplan
# and spare cells

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# Design
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/mbist/synth/halfbeak.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/halfbeak_mbist_func.sdc
export CONSTRAINTS_SDC     = $(SDC_FILE)

# Floorplan
# Die, core, keep-out, macro sites and pins come from the layout that
# release 1.5 handed off, through the file that the Makefile writes from
# it. Its rows and M8/M9 straps are compared after the grid is built, and
# the spare cells then go in.
export FLOORPLAN_SOURCE   = $(PROJECT_ROOT)/build/mbist/floorplan_source.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_dropin.tcl
export POST_PDN_TCL       = $(FLOW_SCRIPTS)/dropin_spares.tcl
export SPARE_CELLS        = $(PROJECT_ROOT)/build/mbist/flow/results/asap7/halfbeak/base/spare_cells.tsv
export SPARE_LEVEL        = halfbeak_mbist

# Placement
# Scan chains keep the flops of one clock gate together, so that few scan
# hops cross between gated branches of the tree and need hold buffers.
export SCAN_ORDER = clock_gate

# Clock tree
# The chain heads' hold from the scan inputs read 7.6 ps better on the
# global routes than on the extracted layout in release 1.5 (run r27: 12 ps
# repaired, 4.4 ps at sign-off, where register hops lost about 1 ps), so
# their minimum input delay moves 10 ps earlier in the flow.
export SCAN_IN_HOLD_MARGIN = 10
# The scan enable tree is repaired for slew with scan_en free, 20% under
# the limit.
export SCAN_ENABLE_SLEW_MARGIN = 20
# Clock buffers keep off the rail stubs at row ends beside the macros,
# where one put the static drop over its limit (run r33).
export CLOCK_BUFFER_STUBS = 1

# Repair margins (ps)
# Hold is repaired where sign-off needs it. After the tree only the misses
# that the placed wires show are mended, and the repair on the global
# routes takes the margin. Those routes read hold about 4 ps better than
# the extracted layout (run r26), and a chip's flat timing reads a block's
# hold 4 to 6 ps worse than the block alone, hence 12 ps.
export CTS_HOLD_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN     = 12
