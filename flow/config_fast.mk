# Flow settings of the 1.25 GHz grade: those of the 1.125 GHz grade, with
# its own netlist and constraints and the released floorplan

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# Design
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/fast/synth/halfbeak.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/halfbeak_fast_func.sdc
export CONSTRAINTS_SDC     = $(SDC_FILE)

# Floorplan
# Die, core, keep-out, macro sites and pins come from the released layout,
# through the file that the Makefile writes from it. The grid is built by
# the same script, and its rows and M8/M9 straps are then compared with the
# released layout's.
export FLOORPLAN_SOURCE   = $(PROJECT_ROOT)/build/fast/floorplan_source.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_dropin.tcl
export POST_PDN_TCL       = $(FLOW_SCRIPTS)/dropin_checks.tcl

# Placement
# Scan chains keep the flops of one clock gate together, so that few scan
# hops cross between gated branches of the tree and need hold buffers.
export SCAN_ORDER = clock_gate

# Clock tree
# The scan enable tree is repaired for slew with scan_en free, 20% under
# the limit.
export SCAN_ENABLE_SLEW_MARGIN = 20
