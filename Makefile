# Halfbeak-REND engine: synthesis, floorplan and placement, with their checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP       := halfbeak
LANES     ?= 4
NUM_CORES ?= 4
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
SDC       ?= constraints/halfbeak_func.sdc
SDC_FILES  = $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc))

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACRO_LIBS   := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
MACRO_LEFS   := $(PLATFORM_DIR)/lef/fakeram_256x64.lef

SYNTH_DIR    := build/synth
FLOW_DIR     := build/flow
EQUIVALENCE_DIR  := build/equivalence
STAMPS       := build/stamps
RESULTS      := $(FLOW_DIR)/results/asap7/$(TOP)/base
REPORTS      := $(FLOW_DIR)/reports/asap7/$(TOP)/base
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_ODB := $(RESULTS)/2_floorplan.odb
PLACED_ODB    := $(RESULTS)/3_3_place_gp.odb
PLACED_DEF    := $(RESULTS)/3_3_place_gp.def
SCAN_CHAINS   := $(RESULTS)/scan_chains.tsv
PICTURE       := doc/halfbeak_placed.png

# Libraries the equivalence check reads for the placed netlist
EQUIVALENCE_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) $(MACRO_LIBS)

include tools/tools.mk

.PHONY: all synth floorplan place check-floorplan check-floorplan-fails equivalence early picture ci-flow clean-flow FORCE \
  ci model-test bench bench-lanes3 cases
all: place

# Content stamps
# A stage runs again when the content of its inputs changes, not their
# dates: each stage depends on a stamp that holds the sums of its inputs
# and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) design.json tools/synth.tcl tools/tools.mk,LANES=$(LANES) SDC=$(SDC))

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# Floorplan
# The flow starts from the synthesized netlist. Its constraints are read
# through a file that sources the project's own, so that they find their
# neighbours from the flow's results folder too.
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SDC_FILES) flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/floorplan_checks.tcl tools/tools.mk

$(STAMPS)/floorplan.sum: FORCE | $(SYNTH_NETLIST)
	$(call stamp,$(FLOORPLAN_INPUTS),NUM_CORES=$(NUM_CORES) SDC=$(SDC))

$(FLOORPLAN_ODB): $(STAMPS)/floorplan.sum
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan: $(FLOORPLAN_ODB)

# Placement
# Scan chains are stitched after the first global placement, and the flow
# fails in its checks after the second.
PLACE_INPUTS = $(FLOORPLAN_ODB) $(SDC_FILES) flow/config.mk flow/scan_stitch.tcl flow/place_checks.tcl \
  flow/write_def.tcl tools/tools.mk

$(STAMPS)/place.sum: FORCE | $(FLOORPLAN_ODB)
	$(call stamp,$(PLACE_INPUTS),NUM_CORES=$(NUM_CORES) SDC=$(SDC))

$(PLACED_DEF): $(STAMPS)/place.sum
	rm -f $(PLACED_ODB) $(PLACED_DEF)
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	ODB_FILE=$(PLACED_ODB) DEF_FILE=$(PLACED_DEF) $(PNR_SCRIPT) flow/write_def.tcl

place: $(PLACED_DEF)

# Floorplan and scan targets, held to the placed design
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --def $(PLACED_DEF) --lef $(PLATFORM_DIR)/lef \
  --chains $(SCAN_CHAINS) --settings flow/config.mk

check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN)

# The check must fail on the bad settings kept with the tests.
check-floorplan-fails: $(PLACED_DEF)
	status=0; $(CHECK_FLOORPLAN:flow/config.mk=tests/cases/floorplan_routing_layers.mk) || status=$$?; \
	  test $$status -eq 1

# Equivalence of the placed netlist with the RTL
EQUIVALENCE_INPUTS = $(RTL_FILES) $(SYNTH_NETLIST) $(PLACED_ODB) flow/write_netlist.tcl tools/tools.mk

$(STAMPS)/equivalence.sum: FORCE | $(PLACED_DEF)
	$(call stamp,$(EQUIVALENCE_INPUTS),LANES=$(LANES))

$(EQUIVALENCE_DIR)/passed: $(STAMPS)/equivalence.sum
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/synthesis/in $(EQUIVALENCE_DIR)/layout/in
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/synthesis/in/stages
	cp $(SYNTH_NETLIST) $(EQUIVALENCE_DIR)/synthesis/in/$(TOP).v
	$(REFERENCE) -o $(EQUIVALENCE_DIR)/synthesis/in/reference.v $(RTL_FILES)
	echo "$$SYNTHESIS_JOB" > $(EQUIVALENCE_DIR)/synthesis/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)/synthesis) && $(EQUIVALENCE) 2>&1 | tee run.log
	DESIGN_TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS)" VERILOG_FILE=$(SYNTH_NETLIST) \
	  NETLIST_FILE=$(EQUIVALENCE_DIR)/layout/in/synthesized.v $(PNR_SCRIPT) flow/write_netlist.tcl
	ODB_FILE=$(PLACED_ODB) NETLIST_FILE=$(EQUIVALENCE_DIR)/layout/in/placed.v $(PNR_SCRIPT) flow/write_netlist.tcl
	echo "$$LAYOUT_JOB" > $(EQUIVALENCE_DIR)/layout/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)/layout) && $(EQUIVALENCE) 2>&1 | tee run.log
	touch $@

equivalence: $(EQUIVALENCE_DIR)/passed

# Constraints and taps before routing
early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

# Picture of the placed layout for the documents
$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACED_DEF) PICTURE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -gui -exit flow/picture.tcl

picture: $(PICTURE)

ci-flow: synth place check-floorplan check-floorplan-fails equivalence early

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIVALENCE_DIR) $(STAMPS)

# Reference model, testbench and its data

# The bench's data files are generated from the reference model.
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m unittest discover -s model -t .

# Specification checks, testbench and mutants, each run in its own folder
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants --out build/signoff_bench

# The same bench on an engine of three lanes
bench-lanes3:
	tb/lanes3.sh

# What CI runs on every landing
ci: model-test bench ci-flow
