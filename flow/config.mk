# Flow settings for the halfbeak engine (OpenROAD-flow-scripts, ASAP7)

FLOW_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)

export DESIGN_NAME     = halfbeak
export DESIGN_NICKNAME = halfbeak
export PLATFORM        = asap7

# Design
# The flow starts from the synthesized netlist; the RTL is listed for
# reference only.
export VERILOG_FILES       = $(PROJECT_ROOT)/rtl/halfbeak.sv
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/halfbeak.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/halfbeak_func.sdc
export CONSTRAINTS_SDC     = $(SDC_FILE)

# Libraries
# Synthesis maps to RVT and LVT; SLVT is there for timing repair. RVT comes
# first, so taps, ties and fillers are RVT.
export ASAP7_USE_VT  = RVT LVT SLVT
export CORNER        = WC
export CORNERS       = slow fast
export MACRO_LEF     = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_LIB     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIB)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)

# Thin cells crowd the pins. Flops without a same-polarity scan twin and
# latches stay out, and clock gates come only from the RTL. The platform
# sets its own list after this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DHLx* DLLx*

# Floorplan
# The flow's own outline is a first cut from the netlist as it stands. The
# floorplan script sizes the die again once flops count at their scan
# twin's area, then places the keep-out, macros and pins.
export CORE_UTILIZATION  = 53
export CORE_ASPECT_RATIO = 0.714286
export CORE_MARGIN       = 0.54
export PLACE_SITE        = asap7sc7p5t
export MAKE_TRACKS       = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export FASTROUTE_TCL     = $(PLATFORM_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl

# Gate-level synthesis already sized the netlist for the clock. Its fan-out
# buffers are removed here (placement removes them anyway), so the die is
# sized on the netlist that placement will see, with no timing repair
# before there are wires.
export REMOVE_ABC_BUFFERS = 1

# Macros
# Rows are kept 2 um off every macro; the channel between a lane's two
# table macros then holds 6 um of rows.
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Taps and power grid
export TAPCELL_TCL  = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL      = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/floorplan_checks.tcl

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_checks.tcl
export SCAN_CHAINS            = 16
export SCAN_CHAIN_MAX_FLOPS   = 500
export SCAN_ORDER             = location

# Clock tree
# The tree is built of LVT buffers. Timing is repaired in the post-tree
# hook, once the constraints are read again against the tree.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl
export MACRO_TAP_LEVELS       = 2

# Repair margins (ps)
# Sign-off reads the extracted layout one corner at a time; the flow keeps
# a little in hand at both. Hold is repaired on estimated wires, which read
# the short scan hops up to 6 ps better than the extracted layout does (run
# r04), so its margin is 15 ps plus 7.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 22

# Routing
# Signals stay on M1 to M7, and M8 and M9 carry power only. Global routing
# starts at M2, as M1 holds the cells' pins and rails.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Filler and decap cells go in ahead of detailed routing, so that the
# router sees every row full.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/fill_rows.tcl

# Final report
# The grid's own drop analysis runs at the typical supply.
export PWR_NETS_VOLTAGES    = VDD 0.70
export GND_NETS_VOLTAGES    = VSS 0.0
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_checks.tcl

export SKIP_REPORT_METRICS = 1
