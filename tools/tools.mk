# Command lines of the synthesis, layout, simulation and equivalence tools
# Included by the top Makefile, which sets TOP, LANES, NUM_CORES, RTL_FILES,
# SDC, the build folders and the platform paths before including it.

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY   ?= poppy

# Synthesis
# tools/synth.tcl reads its inputs from the environment.
SYNTHESIZE = DESIGN_TOP=$(TOP) LANES=$(LANES) NUM_CORES=$(NUM_CORES) \
  RTL_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(abspath $(SDC)) \
  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS="$(MACRO_LIBS)" MACRO_LEFS="$(MACRO_LEFS)" \
  SYNTH_DIR=$(abspath $(SYNTH_DIR)) \
  $(GATESYN) --run-record $(abspath $(SYNTH_DIR))/run.json tools/synth.tcl

# Layout
# The flow's make runs every stage in the layout tool; a Tcl script of the
# project runs in it by PNR_SCRIPT, with its inputs in the environment.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_DIR)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES)
PNR_SCRIPT = $(LAYPNR) -exit -no_init -threads $(NUM_CORES)

# Equivalence
# The placed netlist is proved equal to the RTL in two checks that chain:
# the synthesized netlist against the RTL, guided by the stages that
# synthesis keeps, and the placed netlist against the synthesized one,
# register by register. The scan outputs, which the RTL ties low and the
# layout drives, are compared in the first and left out of the second,
# where scan_en is held low as in functional mode. Both clocks are listed,
# so glitch and crossing rules are off.
REFERENCE = $(GATESYN) ref --top $(TOP) -G LANES=$(LANES) \
  $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib))
EQUIVALENCE = $(EQCHECK) --config job.yaml
EQUIVALENCE_WALL_S ?= 600
comma := ,
space := $(subst x, ,x)
EQUIVALENCE_LIB_LIST = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))

# Each job runs in its own folder, with the inputs in in/.
define SYNTHESIS_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/$(TOP).v', 'in/reference.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(EQUIVALENCE_LIB_LIST)]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
hints: ['in/stages']
threads: $(NUM_CORES)
budget_wall_s: $(EQUIVALENCE_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef
export SYNTHESIS_JOB

define LAYOUT_JOB
input_paths:
  - ['in/synthesized.v']
  - ['in/placed.v']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(EQUIVALENCE_LIB_LIST)]
mode: strict
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
threads: $(NUM_CORES)
budget_wall_s: $(EQUIVALENCE_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef
export LAYOUT_JOB

# Simulation
SIMULATE = $(POPPY) sim
VERILATE = $(POPPY) verilate
