# Halfbeak-REND engine: synthesis, floorplan and placement, with their checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP       := halfbeak
LANES     ?= 4
NUM_CORES ?= 4

# Speed grade and derivative
# The 1.125 GHz grade builds in build/, and GRADE=fast, the 1.25 GHz grade,
# in build/fast/, from the same RTL. GRADE=l3 is the three-lane engine, at
# the 1.125 GHz grade's clock, in build/l3/: it builds from a copy of
# release 1.2's source with LANES = 3, release 1.4's clamp count and release
# 1.7's mend of the reset synchronizers, in its own outline.
# GRADE=lp is the lower-power revision of release 1.5, in build/lp/: release
# 1.2's four-lane source with the read skip, as a drop-in for release 1.2's
# layout, with spare cells. GRADE=mbist is the memory BIST revision of
# release 1.6, in build/mbist/: release 1.5's source with the BIST, as a
# drop-in for release 1.5's layout. Each has its own constraints, flow
# settings and sign-off level.
GRADE     ?=
LEVEL     := $(TOP)$(if $(GRADE),_$(GRADE))
BUILD     := build$(if $(GRADE),/$(GRADE))
DROPIN    := $(filter fast lp mbist,$(GRADE))
DERIVATIVE := $(filter l3,$(GRADE))
REVISION  := $(filter lp mbist,$(GRADE))
SPARES    := $(DERIVATIVE)$(REVISION)
FLOW_CONFIG   := flow/config$(if $(GRADE),_$(GRADE)).mk
FLOW_SETTINGS := flow/config.mk $(if $(GRADE),$(FLOW_CONFIG))
RELEASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
L3_SRC    := build/l3/src
LP_SRC    := build/lp/src
MBIST_SRC := build/mbist/src
L3_ENGINE_SRC := build/l3/engine
RESET_PATCH := eco/reset_sync.patch
REVISION_SRC := build/$(REVISION)/src
ifneq ($(DERIVATIVE),)
LANES     := 3
RTL_FILES := $(patsubst rtl/%,$(L3_ENGINE_SRC)/rtl/%,$(RELEASE_RTL_FILES))
DESIGN_FILE := design_l3.json
SPARE_CELLS := build/l3/flow/results/asap7/$(TOP)/base/spare_cells.tsv
endif
ifneq ($(REVISION),)
DESIGN_FILE := design_$(REVISION).json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
SPARE_CELLS := build/$(REVISION)/flow/results/asap7/$(TOP)/base/spare_cells.tsv
endif
ifndef RTL_FILES
RTL_FILES := $(RELEASE_RTL_FILES)
endif
DESIGN_FILE ?= design.json
SIGNOFF_DESIGN := signoff/$(if $(SPARES),$(LEVEL),$(TOP))_design.toml
SDC       ?= constraints/$(LEVEL)_func.sdc
SDC_FILES  = $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc))

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACRO_LIBS   := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
MACRO_LEFS   := $(PLATFORM_DIR)/lef/fakeram_256x64.lef

SYNTH_DIR    := $(BUILD)/synth
FLOW_DIR     := $(BUILD)/flow
EQUIVALENCE_DIR  := $(BUILD)/equivalence
STAMPS       := $(BUILD)/stamps
RESULTS      := $(FLOW_DIR)/results/asap7/$(TOP)/base
REPORTS      := $(FLOW_DIR)/reports/asap7/$(TOP)/base
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_ODB := $(RESULTS)/2_floorplan.odb
PLACED_ODB    := $(RESULTS)/3_3_place_gp.odb
PLACED_DEF    := $(RESULTS)/3_3_place_gp.def
SCAN_CHAINS   := $(RESULTS)/scan_chains.tsv
PICTURE       := doc/$(LEVEL)_placed.png

# Libraries the equivalence check reads for the placed netlist
EQUIVALENCE_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) $(MACRO_LIBS)

include tools/tools.mk
include tools/eco.mk

.PHONY: all synth floorplan place check-floorplan check-floorplan-fails check-dropin-fails equivalence early picture ci-flow clean-flow FORCE \
  ci model-test bench bench-lanes3 cases
all: place

# Content stamps
# A stage runs again when the content of its inputs changes, not their
# dates: each stage depends on a stamp that holds the sums of its inputs
# and is rewritten only when they differ.
# Makes that run side by side may test one stamp at once, so each writes
# its own new copy and moves it over the stamp in one step.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1); echo '$(2)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Synthesis
$(STAMPS)/synth.sum: FORCE $(if $(DERIVATIVE),$(L3_ENGINE_SRC)/applied) $(if $(REVISION),$(REVISION_SRC)/applied)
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
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_SETTINGS) flow/floorplan.tcl flow/scan_swap.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/floorplan_checks.tcl tools/tools.mk \
  $(if $(DROPIN),$(FLOORPLAN_SOURCE) flow/floorplan_dropin.tcl flow/dropin_checks.tcl) \
  $(if $(DERIVATIVE),flow/floorplan_l3.tcl) $(if $(SPARES),flow/spare_cells.tcl) $(if $(REVISION),flow/dropin_spares.tcl)

# A speed grade is a drop-in for the released layout: its floorplan is
# read from the closed layout of the 1.125 GHz grade, which must be built
# first. CI, which has no closed layout, reads the placed one; the two hold
# the same outline, rows, keep-out, pins, macros and grid. The lower-power
# revision reads the layout that release 1.2 handed off, its ECO'd one, and
# the memory BIST revision the one that release 1.5 handed off.
ifeq ($(GRADE),mbist)
DROPIN_REFERENCE ?= build/lp/flow/final_recovered/$(TOP).def
else
DROPIN_REFERENCE ?= build/flow/$(if $(REVISION),final_eco1,final)/$(TOP).def
endif
FLOORPLAN_SOURCE := $(BUILD)/floorplan_source.tcl

$(FLOORPLAN_SOURCE): FORCE
	@test -s $(DROPIN_REFERENCE) || { echo "No released layout $(DROPIN_REFERENCE): build the 1.125 GHz grade first"; exit 1; }
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) REFERENCE_DEF=$(DROPIN_REFERENCE) SOURCE_FILE=$@.new \
	  $(PNR_SCRIPT) flow/dropin_source.tcl > $(@D)/floorplan_source.log 2>&1 || { tail -20 $(@D)/floorplan_source.log; exit 1; }
	tail -1 $(@D)/floorplan_source.log
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.sum: FORCE | $(SYNTH_NETLIST) $(if $(DROPIN),$(FLOORPLAN_SOURCE))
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
PLACE_INPUTS = $(FLOORPLAN_ODB) $(SDC_FILES) $(FLOW_SETTINGS) flow/scan_stitch.tcl flow/place_checks.tcl \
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
  --chains $(SCAN_CHAINS) $(if $(DROPIN),--reference $(DROPIN_REFERENCE)) $(if $(SPARE_CELLS),--spares $(SPARE_CELLS)) \
  --settings $(FLOW_SETTINGS)

check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN)

# The check must fail on the bad settings kept with the tests.
# The derivative's check takes them after its own settings, and must also
# fail on its spare-cell and utilization cases.
check-floorplan-fails: $(PLACED_DEF)
ifeq ($(SPARES),)
	status=0; $(CHECK_FLOORPLAN:$(FLOW_CONFIG)=tests/cases/floorplan_routing_layers.mk) || status=$$?; \
	  test $$status -eq 1
else
	mkdir -p $(SPARES_BAD)
	status=0; $(CHECK_FLOORPLAN) tests/cases/floorplan_routing_layers.mk > $(SPARES_BAD)/routing_layers.log || status=$$?; \
	  grep FAIL $(SPARES_BAD)/routing_layers.log || true; test $$status -eq 1
	grep -q "^FAIL MAX_ROUTING_LAYER = M8 lies within M1 to M7" $(SPARES_BAD)/routing_layers.log
	$(MAKE) check-floorplan-spares-fails place-spares-fails $(if $(DERIVATIVE),check-floorplan-utilization-fails)
endif
ifneq ($(DROPIN),)
	$(MAKE) check-dropin-fails
endif

# A speed grade must also fail against a released layout with one pin
# moved two tracks north.
DROPIN_BAD := $(BUILD)/checks/dropin_fails

check-dropin-fails: $(PLACED_DEF)
	mkdir -p $(DROPIN_BAD)
	awk '/^ *- pix_tlast / { pin = 1 } \
	  pin && /\+ (FIXED|PLACED) \(/ && match($$0, /\( -?[0-9]+ -?[0-9]+ \)/) { \
	    split(substr($$0, RSTART + 2, RLENGTH - 4), place, " "); \
	    $$0 = substr($$0, 1, RSTART - 1) "( " place[1] " " place[2] + 288 " )" substr($$0, RSTART + RLENGTH); pin = 0 } \
	  { print }' $(DROPIN_REFERENCE) > $(DROPIN_BAD)/released.def
	! cmp -s $(DROPIN_REFERENCE) $(DROPIN_BAD)/released.def
	status=0; $(CHECK_FLOORPLAN:$(DROPIN_REFERENCE)=$(DROPIN_BAD)/released.def) > $(DROPIN_BAD)/check.log || status=$$?; \
	  grep FAIL $(DROPIN_BAD)/check.log; test $$status -eq 1
	grep -qx 'FAIL pin pix_tlast has its released shape and place: .*' $(DROPIN_BAD)/check.log
	test $$(grep -c FAIL $(DROPIN_BAD)/check.log) -eq 1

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
	signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF)

# Picture of the placed layout for the documents
$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACED_DEF) PICTURE=$@ PLATFORM_DIR=$(PLATFORM_DIR) SPARE_CELLS=$(SPARE_CELLS) \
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

# Specification checks, testbench, coverage and mutants, in a folder of their own
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff_bench

# The same bench on an engine of three lanes
bench-lanes3:
	tb/lanes3.sh

# What CI runs on every landing
# The 1.25 GHz grade follows the 1.125 GHz one through placement, with the
# released floorplan read from the placed layout of the latter.
# The release 1.2 testbench and the three-lane derivative run beside the
# flows, from copies of the source made first; the patch of each grade is
# then applied to its placed netlist and proved equal to the new RTL's
# synthesis. The flow's own make runs its stages in order, so each side
# runs its make with one job. Each job and each group prints its time.
CI_CLOCK = $$(date +%s)

ci:
	@start=$(CI_CLOCK); $(MAKE) -j1 eco-src l3-src l3-engine-src mask-src lp-src mbist-src; \
	  echo "CI sources took $$(( $(CI_CLOCK) - start )) s"
	@start=$(CI_CLOCK); $(MAKE) -j6 --output-sync=target $(addprefix timed-,ci-release ci-eco-bench ci-l3-bench ci-l3-flow \
	  ci-lp-bench ci-mbist-bench); echo "CI first group took $$(( $(CI_CLOCK) - start )) s"
	@start=$(CI_CLOCK); $(MAKE) -j4 --output-sync=target $(addprefix timed-,ci-eco ci-eco-fast ci-lp-flow ci-mbist-flow); \
	  echo "CI second group took $$(( $(CI_CLOCK) - start )) s"

timed-%:
	@start=$(CI_CLOCK); $(MAKE) --no-print-directory $*; echo "CI job $* took $$(( $(CI_CLOCK) - start )) s"

.PHONY: ci-release ci-eco-bench ci-eco ci-eco-fast ci-l3-bench ci-l3-flow ci-lp-bench ci-lp-flow \
  ci-mbist-bench ci-mbist-flow

ci-release:
	$(MAKE) -j1 model-test bench ci-flow
	$(MAKE) -j1 ci-flow GRADE=fast DROPIN_REFERENCE=$(PLACED_DEF)

ci-eco-bench:
	$(MAKE) -j1 eco-src eco-bench-lanes3
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench_eco1

# The three-lane engine: its source copies and their checks, the reset pulse
# run's failing case, bench, coverage and mutants, the unit bench of the
# tile counter, and its flow through global placement
ci-l3-bench:
	$(MAKE) -j1 l3-src l3-src-fails l3-engine-src-fails l3-reset-pulse-fails count-bench count-bench-fails
	$(MAKE) -j1 count-bench COUNT_BENCH_RTL=$(L3_ENGINE_SRC)/rtl COUNT_BENCH_DIR=build/l3/count_bench
	signoff run signoff/$(TOP)_l3.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench_l3

ci-l3-flow:
	$(MAKE) -j1 ci-flow GRADE=l3

# The lower-power revision of release 1.5: the mask workload's data, patch
# and run on release 1.2's source, the revision's source check, bench,
# coverage and mutants, the tile counter's unit bench on it, the lane's
# assertions and hand-written mutants, and its flow through global
# placement, whose floorplan reads release 1.1's placed layout, which holds
# the outline, rows, keep-out, pins, macros and grid that release 1.2
# handed off.
ci-lp-bench:
	$(MAKE) -j1 mask-patch-fails mask-cases-fails mask-bench mask-bench-fails lp-src-fails
	$(MAKE) -j1 count-bench COUNT_BENCH_RTL=$(LP_SRC)/rtl COUNT_BENCH_DIR=$(LP_DIR)/count_bench
	$(MAKE) -j1 lp-assert-fails lp-mutants
	signoff run signoff/$(TOP)_lp.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench_lp

ci-lp-flow:
	$(MAKE) -j1 ci-flow GRADE=lp DROPIN_REFERENCE=$(PLACED_DEF)

# The memory BIST revision of release 1.6: its source and test patch
# checks, bench with the fault-planting memory model, coverage and mutants,
# the unit bench of the tile counter on it, the BIST's assertions, the
# reset simulation's failing case and hand-written mutants, and its flow
# through global placement on release 1.1's placed layout, which holds the
# outline, rows, keep-out, pins, macros and grid that release 1.5 kept.
ci-mbist-bench:
	$(MAKE) -j1 mbist-src mbist-src-fails mbist-tests-fails mbist-cases-fails reset-xsim-mbist-fails mbist-reset-pulse-fails
	$(MAKE) -j1 count-bench COUNT_BENCH_RTL=$(MBIST_SRC)/rtl COUNT_BENCH_DIR=$(MBIST_DIR)/count_bench
	$(MAKE) -j1 mbist-bench mbist-bench-fails mbist-assert-fails mbist-mutants mbist-mutants-fails
	signoff run signoff/$(TOP)_mbist.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench_mbist

ci-mbist-flow:
	$(MAKE) -j1 ci-flow GRADE=mbist DROPIN_REFERENCE=$(PLACED_DEF)

ci-eco:
	$(MAKE) -j1 eco-ci

ci-eco-fast:
	$(MAKE) -j1 eco-ci GRADE=fast DROPIN_REFERENCE=$(PLACED_DEF)

# Back end
# Clock tree, routing and the final database run on more threads than the
# front end; each stage is redone when its inputs change.
BACKEND_CORES ?= 8
BACKEND_MAKE   = $(FLOW_MAKE) NUM_CORES=$(BACKEND_CORES)
CTS_ODB       := $(RESULTS)/4_cts.odb
GRT_ODB       := $(RESULTS)/5_1_grt.odb
ROUTED_ODB    := $(RESULTS)/5_route.odb
FINAL_ODB     := $(RESULTS)/6_final.odb
FINAL_DIR     := $(FLOW_DIR)/final
FINAL_DEF     := $(FINAL_DIR)/$(TOP).def
FINAL_GDS     := $(FINAL_DIR)/$(TOP).gds

.PHONY: cts grt route final signoff signoff-timing picture-routed

# Clock tree
# Repair and detailed placement of the placed design, then the tree.
# The placed DEF does not carry dont_touch, which the derivative's spare-cell
# script sets, so that script is an input of the tree's stage too.
CTS_INPUTS = $(PLACED_DEF) $(SDC_FILES) $(FLOW_SETTINGS) flow/cts.tcl flow/cts_repair.tcl tools/tools.mk \
  $(if $(SPARES),flow/spare_cells.tcl)

$(STAMPS)/cts.sum: FORCE | $(PLACED_DEF)
	$(call stamp,$(CTS_INPUTS),BACKEND_CORES=$(BACKEND_CORES))

$(CTS_ODB): $(STAMPS)/cts.sum
	rm -f $(CTS_ODB)
	$(BACKEND_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts

cts: $(CTS_ODB)

# Global routing
$(STAMPS)/grt.sum: FORCE | $(CTS_ODB)
	$(call stamp,$(CTS_ODB) $(FLOW_SETTINGS) tools/tools.mk,BACKEND_CORES=$(BACKEND_CORES))

$(GRT_ODB): $(STAMPS)/grt.sum
	rm -f $(GRT_ODB)
	$(BACKEND_MAKE) do-5_1_grt

grt: $(GRT_ODB)

# Congestion map at global route
# The picture and the band figures are read before detailed routing.
CONGESTION_DIR := $(BUILD)/congestion

.PHONY: congestion

congestion: $(GRT_ODB) scripts/congestion_map.tcl
	mkdir -p $(CONGESTION_DIR)
	ODB_FILE=$(GRT_ODB) DEF_FILE=$(CONGESTION_DIR)/5_1_grt.def $(PNR_SCRIPT) flow/write_def.tcl > $(CONGESTION_DIR)/def.log 2>&1
	cd $(CONGESTION_DIR) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=5_1_grt.def \
	  PICTURE=congestion.png HEATMAP_FILE=heatmap.csv openroad -gui -exit $(abspath scripts/congestion_map.tcl) \
	  > congestion.log 2>&1 || { tail -20 congestion.log; exit 1; }
	grep '^Band ' $(CONGESTION_DIR)/congestion.log

# Detailed routing, with filler cells placed ahead of it
$(STAMPS)/route.sum: FORCE | $(GRT_ODB)
	$(call stamp,$(GRT_ODB) $(FLOW_SETTINGS) flow/fill_rows.tcl tools/tools.mk,BACKEND_CORES=$(BACKEND_CORES))

$(ROUTED_ODB): $(STAMPS)/route.sum
	rm -f $(ROUTED_ODB)
	$(BACKEND_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(ROUTED_ODB)

# Final database, its report and the GDS
# Sign-off reads the DEF, written from the final database, and the GDS,
# streamed from the flow's own DEF beside its results.
$(STAMPS)/final.sum: FORCE | $(ROUTED_ODB)
	$(call stamp,$(ROUTED_ODB) $(FLOW_SETTINGS) flow/final_checks.tcl flow/write_def.tcl tools/tools.mk,)

$(FINAL_GDS): $(STAMPS)/final.sum
	rm -rf $(FINAL_DIR)
	$(BACKEND_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(FINAL_DIR)
	ODB_FILE=$(FINAL_ODB) DEF_FILE=$(FINAL_DEF) $(PNR_SCRIPT) flow/write_def.tcl
	cp $(RESULTS)/6_final.gds $(FINAL_GDS)

final: $(FINAL_GDS)

# Leakage recovery
# An ECO on the closed, routed database: logic cells move to a higher Vt
# where the slack of the extracted layout allows, and nothing else changes.
# The closed layout's parasitics come from sign-off's own extraction, in a
# folder of their own. The flow's final stage then writes the recovered
# database, netlist, parasitics and GDS as a variant of the flow.
RECOVER_DIR       := $(BUILD)/recover
RECOVERED_RESULTS := $(FLOW_DIR)/results/asap7/$(TOP)/recovered
RECOVERED_ODB     := $(RECOVERED_RESULTS)/6_final.odb
RECOVERED_DIR     := $(FLOW_DIR)/final_recovered
RECOVERED_DEF     := $(RECOVERED_DIR)/$(TOP).def
RECOVERED_GDS     := $(RECOVERED_DIR)/$(TOP).gds
RECOVERY_RECORD   := $(RECOVER_DIR)/recovery.tsv

# Margins on extracted parasitics (ps), the flow's own at sign-off
RECOVERY_SETUP_MARGIN := 10
RECOVERY_HOLD_MARGIN  := 15

.PHONY: recover

$(STAMPS)/recover.sum: FORCE | $(FINAL_GDS)
	$(call stamp,$(FINAL_ODB) $(FINAL_DEF) $(FINAL_GDS) $(SDC_FILES) eco/recover_leakage.tcl scripts/kit_views.tcl \
	  $(FLOW_SETTINGS) flow/write_def.tcl signoff/$(LEVEL).toml $(SIGNOFF_DESIGN) signoff/$(LEVEL)_modes.toml tools/tools.mk,\
	  SETUP=$(RECOVERY_SETUP_MARGIN) HOLD=$(RECOVERY_HOLD_MARGIN) BACKEND_CORES=$(BACKEND_CORES)$(if $(REVISION), GLOBAL_HOLD_GUARD=1))

$(RECOVERED_GDS): $(STAMPS)/recover.sum
	rm -rf $(RECOVER_DIR) $(RECOVERED_RESULTS) $(RECOVERED_DIR)
	mkdir -p $(RECOVER_DIR) $(RECOVERED_RESULTS)
	signoff run signoff/$(LEVEL).toml --only parasitics --out $(RECOVER_DIR)/closed
	PLATFORM_DIR=$(PLATFORM_DIR) ODB_FILE=$(FINAL_ODB) SPEF_DIR=$(RECOVER_DIR)/closed/parasitics SDC_DIR=constraints SDC_PREFIX=$(LEVEL) \
	  SETUP_SLACK_MARGIN=$(RECOVERY_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(RECOVERY_HOLD_MARGIN) \
	  RECORD_FILE=$(RECOVERY_RECORD) OUTPUT_ODB=$(RECOVERED_RESULTS)/6_1_fill.odb $(if $(SPARE_CELLS),SPARE_CELLS=$(SPARE_CELLS)) \
	  $(if $(REVISION),GLOBAL_HOLD_GUARD=1) \
	  $(PNR_SCRIPT) eco/recover_leakage.tcl > $(RECOVER_DIR)/recover.log 2>&1 \
	  || { tail -20 $(RECOVER_DIR)/recover.log; exit 1; }
	grep -E '^(Start:|Candidates:|Swapped )' $(RECOVER_DIR)/recover.log
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(RECOVERED_RESULTS)/
	$(BACKEND_MAKE) FLOW_VARIANT=recovered do-6_final.sdc do-6_report do-gds
	mkdir -p $(RECOVERED_DIR)
	ODB_FILE=$(RECOVERED_ODB) DEF_FILE=$(RECOVERED_DEF) $(PNR_SCRIPT) flow/write_def.tcl
	cp $(RECOVERED_RESULTS)/6_final.gds $(RECOVERED_GDS)

recover: $(RECOVERED_GDS)

# Sign-off of release 1.1
# Both grades, the 1.125 GHz one first, as the 1.25 GHz grade takes its
# floorplan from it. In each, the closed layout first, then the recovered
# one with its hand-off views, each followed by the project's own checks on
# its routed netlist. A grade's placed layout is held to the released
# floorplan again, and its abstract to the released one. make signoff is
# release 1.7's, further down.
SIGNOFF_ARGS ?=

.PHONY: signoff-level signoff-release-1.1

signoff-release-1.1:
	$(MAKE) signoff-level GRADE=
	$(MAKE) signoff-level GRADE=fast

signoff-level: $(FINAL_GDS)
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_ARGS)
	$(MAKE) level-checks-closed
	$(MAKE) handoff
ifneq ($(DROPIN),)
	$(MAKE) check-abstract check-abstract-fails
endif
	signoff run signoff/$(LEVEL)_recovered.toml $(SIGNOFF_ARGS)
	$(MAKE) level-checks-recovered

# The project's own checks on each routed netlist of a level. A speed grade's
# placed layout is held to the released floorplan again. The derivative's
# placed layout is held to its own floorplan settings, both layouts' spare
# cells to the floorplan's table, and the committed table to the one of the
# recovered layout; each check that skips the spare cells fails on its bad
# case, and the worst paths of the closed layout are listed.
.PHONY: level-checks level-checks-closed level-checks-recovered

level-checks:
	$(MAKE) level-checks-closed
	$(MAKE) level-checks-recovered

level-checks-closed:
ifneq ($(DROPIN)$(SPARES),)
	$(MAKE) check-floorplan check-floorplan-fails
endif
	$(MAKE) checks CHECK_NETLIST=$(RESULTS)/6_final.v CHECK_DEF=$(RESULTS)/6_final.def \
	  CHECK_SPEF=$(RESULTS)/6_final.spef CHECKS_DIR=$(BUILD)/checks/closed
ifneq ($(SPARES),)
	$(MAKE) spare-table CHECK_DEF=$(RESULTS)/6_final.def CHECKS_DIR=$(BUILD)/checks/closed
	$(MAKE) worst-paths SIGNOFF_TIMING=build/signoff/$(LEVEL)/timing CHECKS_DIR=$(BUILD)/checks/closed
endif

level-checks-recovered:
	$(MAKE) checks CHECK_NETLIST=$(RECOVERED_RESULTS)/6_final.v CHECK_DEF=$(RECOVERED_RESULTS)/6_final.def \
	  CHECK_SPEF=$(RECOVERED_RESULTS)/6_final.spef CHECKS_DIR=$(BUILD)/checks/recovered
ifneq ($(SPARES),)
	$(MAKE) spare-table spares-fails CHECK_NETLIST=$(RECOVERED_RESULTS)/6_final.v \
	  CHECK_DEF=$(RECOVERED_RESULTS)/6_final.def CHECKS_DIR=$(BUILD)/checks/recovered
	cmp $(VIEWS_DIR)/$(LEVEL)_spare_cells.tsv $(BUILD)/checks/recovered/spare_cells_6_final.tsv \
	  || { echo "the committed spare-cell table differs from the recovered layout's: make views $(if $(GRADE),GRADE=$(GRADE))"; exit 1; }
endif
ifneq ($(DERIVATIVE),)
	$(MAKE) l3-src-fails l3-engine-src-fails count-bench count-bench-fails
	$(MAKE) count-bench COUNT_BENCH_RTL=$(L3_ENGINE_SRC)/rtl COUNT_BENCH_DIR=build/l3/count_bench
endif
ifeq ($(GRADE),lp)
	$(MAKE) lp-src-fails mask-patch-fails
	$(MAKE) count-bench COUNT_BENCH_RTL=$(LP_SRC)/rtl COUNT_BENCH_DIR=build/lp/count_bench
endif
ifeq ($(GRADE),mbist)
	$(MAKE) mbist-src-fails mbist-tests-fails reset-xsim-mbist-fails
	$(MAKE) count-bench COUNT_BENCH_RTL=$(MBIST_SRC)/rtl COUNT_BENCH_DIR=build/mbist/count_bench
endif

# Timing and electrical checks only, between layouts
signoff-timing: $(FINAL_GDS)
	signoff run signoff/$(LEVEL).toml --only slack,electrical --out $(BUILD)/signoff_timing

# Picture of the routed layout
ROUTED_PICTURE := doc/$(LEVEL)_routed.png

$(ROUTED_PICTURE): $(FINAL_GDS) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DEF) PICTURE=$@ PLATFORM_DIR=$(PLATFORM_DIR) SPARE_CELLS=$(SPARE_CELLS) \
	  openroad -gui -exit flow/picture.tcl

picture-routed: $(ROUTED_PICTURE)

# Hand-off views for chip integration
# Everything is taken from the recovered database. Layout and netlist are
# the final stage's own files. The kit's extraction rules hold one RC
# corner, so the SS and FF parasitics are the same extraction. The
# abstract, the constraints of each mode and each corner's timing model are
# written from the database, one session each.
HANDOFF_DIR   := $(BUILD)/handoff
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(LEVEL),.gds .v)
HANDOFF_SPEF  := $(HANDOFF_DIR)/$(LEVEL)_ss.spef $(HANDOFF_DIR)/$(LEVEL)_ff.spef
HANDOFF_SDC   := $(HANDOFF_DIR)/$(LEVEL)_func.sdc $(HANDOFF_DIR)/$(LEVEL)_shift.sdc
HANDOFF_LEF   := $(HANDOFF_DIR)/$(LEVEL).lef
HANDOFF_LIBS  := $(HANDOFF_DIR)/$(LEVEL)_ss.lib $(HANDOFF_DIR)/$(LEVEL)_ff.lib
HANDOFF_LEAKAGE := $(HANDOFF_DIR)/$(LEVEL)_leakage.txt
HANDOFF_LOGS  := $(HANDOFF_DIR)/logs
VIEW_NOTE     := Generated by make handoff (flow/handoff.tcl) from the recovered layout of $(LEVEL); do not edit

# Kit libraries of each corner, for every Vt the design uses
KIT_LIB_NAMES = AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz OA_@_nldm_211120.lib.gz \
  SIMPLE_@_nldm_211120.lib.gz SEQ_@_nldm_220123.lib
kit_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst @,$(vt)_$(1),$(KIT_LIB_NAMES))))
HANDOFF_LIB_FILES_ss = $(call kit_libs,SS) $(MACRO_LIBS)
HANDOFF_LIB_FILES_ff = $(call kit_libs,FF) $(MACRO_LIBS)

.PHONY: handoff

$(STAMPS)/handoff.sum: FORCE | $(RECOVERED_GDS)
	$(call stamp,$(RECOVERED_ODB) $(addprefix $(RECOVERED_RESULTS)/6_final,.gds .v .spef .def) $(SDC_FILES) \
	  flow/handoff.tcl scripts/leakage_report.tcl scripts/kit_views.tcl tools/tools.mk,SDC=$(SDC))

$(HANDOFF_FILES): $(HANDOFF_DIR)/$(LEVEL)%: $(STAMPS)/handoff.sum
	mkdir -p $(@D)
	cp $(RECOVERED_RESULTS)/6_final$* $@
	test -s $@

$(HANDOFF_SPEF): $(STAMPS)/handoff.sum
	mkdir -p $(@D)
	cp $(RECOVERED_RESULTS)/6_final.spef $@
	test -s $@

# The constraints are written at the slow corner, which names its library
# in every driving cell, and a session at the fast corner alone cannot read
# that. The hand-off copy finds the cell by name in either corner.
$(HANDOFF_DIR)/$(LEVEL)_%.sdc: $(STAMPS)/handoff.sum
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW=sdc LIB_FILES="$(HANDOFF_LIB_FILES_ss)" ODB_FILE=$(RECOVERED_ODB) SPEF_FILE=$(RECOVERED_RESULTS)/6_final.spef \
	  SDC_FILE=$(abspath constraints/$(LEVEL)_$*.sdc) VIEW_FILE=$@ $(PNR_SCRIPT) flow/handoff.tcl \
	  > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/sdc_$*.log; exit 1; }
	sed -i 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $@
	test -s $@
	! grep -q '^set_driving_cell -library' $@

$(HANDOFF_LEF): $(STAMPS)/handoff.sum
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW=lef ODB_FILE=$(RECOVERED_ODB) VIEW_FILE=$@ $(PNR_SCRIPT) flow/handoff.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/lef.log; exit 1; }
	test -s $@
	sed -i -e '1i # $(VIEW_NOTE)' -e '/generated-by: /d' $@

# The timing models take the functional constraints without their input
# drivers. The driver on the clock port would otherwise add its delay to
# every arc, and the top would see more hold margin in the block than it has.
HANDOFF_MODEL_SDC := $(HANDOFF_DIR)/model/$(LEVEL)_model.sdc

$(HANDOFF_MODEL_SDC): $(HANDOFF_DIR)/$(LEVEL)_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@
	test -s $@
	! grep -q set_driving_cell $@

$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(LEVEL)_%.lib: $(HANDOFF_MODEL_SDC) $(STAMPS)/handoff.sum
	mkdir -p $(HANDOFF_LOGS)
	VIEW=model LIB_FILES="$(HANDOFF_LIB_FILES_$*)" ODB_FILE=$(RECOVERED_ODB) SDC_FILE=$(HANDOFF_MODEL_SDC) \
	  SPEF_FILE=$(RECOVERED_RESULTS)/6_final.spef LIBRARY_NAME=$(LEVEL)_$* VIEW_FILE=$@ \
	  $(PNR_SCRIPT) flow/handoff.tcl > $(HANDOFF_LOGS)/model_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/model_$*.log; exit 1; }
	test -s $@
	sed -i -e '1i /* $(VIEW_NOTE) */' -e '/generated-by: /d' $@

# Standard-cell leakage at TT by Vt class, closed and recovered
LEAKAGE_BEFORE_TITLE ?= Closed layout
LEAKAGE_AFTER_TITLE  ?= Recovered layout (hand-off)

$(HANDOFF_LEAKAGE): $(STAMPS)/handoff.sum
	mkdir -p $(@D) $(HANDOFF_LOGS)
	for stage in closed recovered; do \
	  def=$$([ $$stage = closed ] && echo $(RESULTS)/6_final.def || echo $(RECOVERED_RESULTS)/6_final.def); \
	  DEF_FILE=$$def LEAKAGE_REPORT=$(HANDOFF_LOGS)/leakage_$$stage.txt $(CHECK_OPENROAD) scripts/leakage_report.tcl \
	    > $(HANDOFF_LOGS)/leakage_$$stage.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/leakage_$$stage.log; exit 1; }; \
	done
	{ echo "# $(LEAKAGE_BEFORE_TITLE)"; cat $(HANDOFF_LOGS)/leakage_closed.txt; echo; \
	  echo "# $(LEAKAGE_AFTER_TITLE)"; cat $(HANDOFF_LOGS)/leakage_recovered.txt; } > $@

handoff: $(HANDOFF_FILES) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_LEAKAGE)
	ls -l $^

# Committed views
# The abstract and both timing models are kept in views/ for integration,
# and sign-off of the recovered layout finds them equal to the ones just
# built. This copies them there after a change.
.PHONY: views

VIEWS_DIR := views$(if $(GRADE),/$(GRADE))

views: $(HANDOFF_LEF) $(HANDOFF_LIBS)
	mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_LEF) $(HANDOFF_LIBS) $(VIEWS_DIR)/
ifneq ($(SPARES),)
	$(MAKE) spare-table CHECK_DEF=$(RECOVERED_RESULTS)/6_final.def CHECKS_DIR=$(BUILD)/checks/recovered
	cp $(BUILD)/checks/recovered/spare_cells_6_final.tsv $(VIEWS_DIR)/$(LEVEL)_spare_cells.tsv
endif

# A speed grade's abstract must have the released outline and pins, the
# lower-power revision's those of release 1.2's, the memory BIST revision's
# those of release 1.5's, and the three-lane engine's those of release 1.4's.
RELEASED_LEF := $(if $(filter mbist,$(GRADE)),views/lp/$(TOP)_lp.lef,$(if $(DERIVATIVE),views/l3/eco1/$(TOP)_l3.lef,\
  views/$(if $(REVISION),eco1/)$(TOP).lef))
ABSTRACT_BAD := $(HANDOFF_DIR)/abstract_fails

.PHONY: check-abstract check-abstract-fails

check-abstract: $(HANDOFF_LEF)
	python3 scripts/compare_abstracts.py $(RELEASED_LEF) $(HANDOFF_LEF)

# It must fail on a released abstract with one pin shape moved.
check-abstract-fails: $(HANDOFF_LEF)
	mkdir -p $(ABSTRACT_BAD)
	awk '/^ *PIN pix_tlast$$/ { pin = 1 } pin && /RECT/ && !done { $$3 = $$3 + 0.288; $$5 = $$5 + 0.288; done = 1 } \
	  { print }' $(RELEASED_LEF) > $(ABSTRACT_BAD)/released.lef
	! cmp -s $(RELEASED_LEF) $(ABSTRACT_BAD)/released.lef
	status=0; python3 scripts/compare_abstracts.py $(ABSTRACT_BAD)/released.lef $(HANDOFF_LEF) \
	  > $(ABSTRACT_BAD)/check.log || status=$$?; grep FAIL $(ABSTRACT_BAD)/check.log; test $$status -eq 1
	grep -qx 'FAIL pin pix_tlast: .*' $(ABSTRACT_BAD)/check.log

# Project checks on netlists and layouts
# Each takes the routed design once the final stage has written it, and the
# placed one before; CHECK_NETLIST, CHECK_DEF and CHECK_SPEF name another.
# Without parasitics the clock report estimates them from placement.
CHECKS_DIR     := $(BUILD)/checks
PLACED_NETLIST := $(CHECKS_DIR)/placed.v
CHECK_NETLIST  ?= $(firstword $(wildcard $(RESULTS)/6_final.v) $(PLACED_NETLIST))
CHECK_DEF      ?= $(firstword $(wildcard $(RESULTS)/6_final.def) $(PLACED_DEF))
CHECK_SPEF     ?= $(if $(filter $(RESULTS)/6_final.def,$(CHECK_DEF)),$(wildcard $(RESULTS)/6_final.spef))
CHECK_OPENROAD  = PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init -threads $(NUM_CORES)
CHECK_SYNTH    ?= $(SYNTH_NETLIST)
CHECK_DESIGN   ?= $(DESIGN_FILE)
# The derivative's checks skip the cells of its spare-cell table, by name.
SPARE_ARG       = $(if $(SPARE_CELLS),--spares $(SPARE_CELLS))
SPARE_ENV       = $(if $(SPARE_CELLS),SPARE_CELLS=$(SPARE_CELLS))

.PHONY: checks scan-flush scan-flush-fails scan-chains-fails reset-xsim reset-xsim-fails vt-mix vt-mix-fails leakage clock-report \
  worst-paths worst-paths-fails register-report register-report-fails hold-buffers hold-buffers-fails

checks: scan-flush scan-flush-fails scan-chains-fails reset-xsim reset-xsim-fails vt-mix vt-mix-fails leakage clock-report \
  register-report register-report-fails hold-buffers hold-buffers-fails

$(PLACED_NETLIST): $(PLACED_DEF) scripts/def_netlist.tcl scripts/kit_views.tcl
	mkdir -p $(@D)
	DEF_FILE=$(PLACED_DEF) NETLIST_FILE=$@ $(CHECK_OPENROAD) scripts/def_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Scan shift through every chain, against the chain list of the stitch step
scan-flush: $(CHECK_NETLIST) $(SCAN_CHAINS)
	python3 scripts/scan_flush.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) $(SPARE_ARG) \
	  --simulator "$(SIMULATE)" --out $(CHECKS_DIR)/scan_flush

# The flush must fail on a chain list with two flops of one chain swapped.
SCAN_FLUSH_BAD := $(CHECKS_DIR)/scan_flush_fails

scan-flush-fails: $(CHECK_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(SCAN_FLUSH_BAD)
	awk -F'\t' -v OFS='\t' 'FNR == 1 { pass++ } \
	  pass == 1 { if (!/^#/) { pair[$$1 FS $$2] = $$1 FS $$3; pair[$$1 FS $$3] = $$1 FS $$2 }; next } \
	  pass == 2 { flop[$$1 FS $$5] = $$6; next } \
	  ($$1 FS $$5) in pair { $$6 = flop[pair[$$1 FS $$5]] } { print }' \
	  tests/cases/scan_chains_swapped.tsv $(SCAN_CHAINS) $(SCAN_CHAINS) > $(SCAN_FLUSH_BAD)/scan_chains.tsv
	! cmp -s $(SCAN_CHAINS) $(SCAN_FLUSH_BAD)/scan_chains.tsv
	status=0; python3 scripts/scan_flush.py --netlist $(CHECK_NETLIST) --chains $(SCAN_FLUSH_BAD)/scan_chains.tsv $(SPARE_ARG) \
	  --simulator "$(SIMULATE)" --out $(SCAN_FLUSH_BAD) > $(SCAN_FLUSH_BAD)/check.log || status=$$?; \
	  cat $(SCAN_FLUSH_BAD)/check.log; test $$status -eq 1
	grep -q '^FAIL chain 3 position 200 ' $(SCAN_FLUSH_BAD)/check.log

# The chain check must fail on a chain list with a pclk flop and a clk flop
# in each other's place.
SCAN_CHAINS_BAD := $(CHECKS_DIR)/scan_chains_fails

scan-chains-fails: $(CHECK_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(SCAN_CHAINS_BAD)
	awk -F'\t' -v OFS='\t' 'FNR == 1 { pass++ } \
	  pass == 1 { if (!/^#/) { other[$$1 FS $$2] = $$3 FS $$4; other[$$3 FS $$4] = $$1 FS $$2 }; next } \
	  pass == 2 { flop[$$1 FS $$5] = $$6; next } \
	  ($$1 FS $$5) in other { $$6 = flop[other[$$1 FS $$5]] } { print }' \
	  tests/cases/chains_mixed_clocks.tsv $(SCAN_CHAINS) $(SCAN_CHAINS) > $(SCAN_CHAINS_BAD)/scan_chains.tsv
	! cmp -s $(SCAN_CHAINS) $(SCAN_CHAINS_BAD)/scan_chains.tsv
	status=0; python3 scripts/scan_flush.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS_BAD)/scan_chains.tsv $(SPARE_ARG) \
	  --simulator "$(SIMULATE)" --out $(SCAN_CHAINS_BAD) > $(SCAN_CHAINS_BAD)/check.log || status=$$?; \
	  grep -e '^FAIL' -e '^SCAN' $(SCAN_CHAINS_BAD)/check.log; test $$status -eq 1
	grep -q '^FAIL chain 15 position 40 (.*): clocked from clk in a pclk chain$$' $(SCAN_CHAINS_BAD)/check.log
	grep -q '^SCAN CHAINS FAIL: ' $(SCAN_CHAINS_BAD)/check.log

# Control outputs known after both resets, from an unknown start
reset-xsim: $(CHECK_SYNTH) $(CHECK_NETLIST)
	python3 scripts/reset_xsim.py rtl $(CHECK_SYNTH) $(CHECK_NETLIST) --design $(CHECK_DESIGN) \
	  --simulator "$(SIMULATE)" --out $(CHECKS_DIR)/reset_xsim

# The same run must fail on a netlist whose core reset input is tied off.
RESET_XSIM_BAD := $(CHECKS_DIR)/reset_xsim_fails

reset-xsim-fails: $(CHECK_SYNTH)
	mkdir -p $(RESET_XSIM_BAD)
	sed "s/(rst_n)/(1'b1)/g" $(CHECK_SYNTH) > $(RESET_XSIM_BAD)/$(TOP)_no_core_reset.v
	! cmp -s $(CHECK_SYNTH) $(RESET_XSIM_BAD)/$(TOP)_no_core_reset.v
	status=0; python3 scripts/reset_xsim.py $(RESET_XSIM_BAD)/$(TOP)_no_core_reset.v \
	  --simulator "$(SIMULATE)" --out $(RESET_XSIM_BAD) > $(RESET_XSIM_BAD)/check.log || status=$$?; \
	  cat $(RESET_XSIM_BAD)/check.log; test $$status -eq 1
	grep -q 'pix_tvalid  *unknown' $(RESET_XSIM_BAD)/check.log

# Vt mix of the standard cells
vt-mix: $(CHECK_NETLIST)
	python3 scripts/vt_mix.py $(CHECK_NETLIST) $(SPARE_ARG)

vt-mix-fails:
	mkdir -p $(CHECKS_DIR)
	status=0; python3 scripts/vt_mix.py tests/cases/vt_mix_low_rvt.v > $(CHECKS_DIR)/vt_mix_fails.log || status=$$?; \
	  cat $(CHECKS_DIR)/vt_mix_fails.log; test $$status -eq 1
	grep -q 'VT MIX FAIL: SLVT 30.0% above 28%; RVT 30.0% below 35%' $(CHECKS_DIR)/vt_mix_fails.log

# Standard-cell leakage at TT by Vt class
LEAKAGE_REPORT = $(CHECKS_DIR)/leakage_$(basename $(notdir $(CHECK_DEF))).txt

leakage: $(CHECK_DEF)
	mkdir -p $(CHECKS_DIR)
	DEF_FILE=$(CHECK_DEF) LEAKAGE_REPORT=$(LEAKAGE_REPORT) $(CHECK_OPENROAD) scripts/leakage_report.tcl \
	  > $(LEAKAGE_REPORT:.txt=.log) 2>&1 || { tail -20 $(LEAKAGE_REPORT:.txt=.log); exit 1; }
	cat $(LEAKAGE_REPORT)

# Clock insertion delay and skew by group of sinks, at SS and FF
clock-report: $(CHECK_DEF)
	mkdir -p $(CHECKS_DIR)
	for corner in SS FF; do \
	  report=$(CHECKS_DIR)/clock_$${corner}_$(basename $(notdir $(CHECK_DEF))); \
	  CORNER=$$corner $(SPARE_ENV) DEF_FILE=$(CHECK_DEF) SPEF_FILE=$(CHECK_SPEF) SDC_FILE=$(SDC) CLOCK_REPORT=$$report.txt \
	    $(CHECK_OPENROAD) scripts/clock_report.tcl > $$report.log 2>&1 || { tail -20 $$report.log; exit 1; }; \
	  cat $$report.txt; \
	done

# Clock gating and scan coverage of every flop, each exception with its reason
REGISTER_REPORT = $(CHECKS_DIR)/registers_$(basename $(notdir $(CHECK_DEF))).txt
REGISTER_CHECK  = $(SPARE_ENV) DEF_FILE=$(CHECK_DEF) SCAN_CHAINS=$(SCAN_CHAINS) $(CHECK_OPENROAD) scripts/register_report.tcl

register-report: $(CHECK_DEF) $(SCAN_CHAINS)
	mkdir -p $(CHECKS_DIR)
	REGISTER_REASONS=scripts/register_reasons.tsv REGISTER_REPORT=$(REGISTER_REPORT) $(REGISTER_CHECK) \
	  > $(REGISTER_REPORT:.txt=.log) 2>&1 || { tail -20 $(REGISTER_REPORT:.txt=.log); exit 1; }
	cat $(REGISTER_REPORT)

# The report must fail on reasons that leave out the synchronizers.
REGISTER_REPORT_BAD = $(CHECKS_DIR)/registers_fails_$(basename $(notdir $(CHECK_DEF))).txt

register-report-fails: $(CHECK_DEF) $(SCAN_CHAINS)
	mkdir -p $(CHECKS_DIR)
	status=0; REGISTER_REASONS=tests/cases/register_reasons_missing.tsv REGISTER_REPORT=$(REGISTER_REPORT_BAD) \
	  $(REGISTER_CHECK) > $(REGISTER_REPORT_BAD:.txt=.log) 2>&1 || status=$$?; \
	  grep -e '^REGISTER REPORT' -e '^Error' $(REGISTER_REPORT_BAD:.txt=.log) || true; test $$status -eq 1
	grep -qxF 'REGISTER REPORT FAIL: ungated flop u_csr.u_req_sync.u_meta$$_DFF_P_ has no listed reason' \
	  $(REGISTER_REPORT_BAD:.txt=.log)

# Hold buffers by cause, scan shift or functional, with their cells and area
HOLD_BUFFERS = python3 scripts/hold_buffers.py --lef $(PLATFORM_DIR)/lef

hold-buffers: $(CHECK_NETLIST)
	mkdir -p $(CHECKS_DIR)
	$(HOLD_BUFFERS) $(CHECK_NETLIST) | tee $(CHECKS_DIR)/hold_buffers_$(basename $(notdir $(CHECK_NETLIST))).txt

# The count must fail on a netlist without hold buffers, the synthesized one.
hold-buffers-fails: $(CHECK_SYNTH)
	mkdir -p $(CHECKS_DIR)
	status=0; $(HOLD_BUFFERS) $(CHECK_SYNTH) > $(CHECKS_DIR)/hold_buffers_fails.log || status=$$?; \
	  cat $(CHECKS_DIR)/hold_buffers_fails.log; test $$status -eq 1
	grep -q '^HOLD BUFFERS FAIL: no instance named hold' $(CHECKS_DIR)/hold_buffers_fails.log

# Worst sign-off endpoints of each mode beside their slack on the placed
# design. The sign-off reports are read as they are, so there is no
# prerequisite on the flow, and a missing report or DEF fails the run.
SIGNOFF_TIMING := build/signoff/$(LEVEL)/timing
WORST_PATHS     = PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/worst_paths.py --def $(PLACED_DEF) --level $(LEVEL)

worst-paths:
	$(WORST_PATHS) --signoff $(SIGNOFF_TIMING) --out $(CHECKS_DIR)

# The report must fail on an endpoint that the placed design lacks, here
# one added to a copy of the functional mode's reports.
WORST_PATHS_BAD := $(CHECKS_DIR)/worst_paths_fails

worst-paths-fails:
	rm -rf $(WORST_PATHS_BAD)
	mkdir -p $(WORST_PATHS_BAD)/timing/func/SS $(WORST_PATHS_BAD)/timing/func/FF
	awk -v OFS='\t' '/^end$$/ { print "slack", "max", "setup", 0, "-1.000000", "u_missing.flop/D", "clk" } { print }' \
	  $(SIGNOFF_TIMING)/func/SS/sta.tsv > $(WORST_PATHS_BAD)/timing/func/SS/sta.tsv
	ln -s $(abspath $(SIGNOFF_TIMING))/func/FF/sta.tsv $(WORST_PATHS_BAD)/timing/func/FF/sta.tsv
	status=0; $(WORST_PATHS) --signoff $(WORST_PATHS_BAD)/timing --modes func --out $(WORST_PATHS_BAD) \
	  > $(WORST_PATHS_BAD)/check.log 2>&1 || status=$$?; cat $(WORST_PATHS_BAD)/check.log; test $$status -eq 1
	grep -q 'not in the placed design: u_missing.flop/D' $(WORST_PATHS_BAD)/check.log

# Functional ECO: the tile counter of release 1.2
# Release 1.1's RTL and testbench stay in rtl/ and tb/, so that make still
# rebuilds its layouts. The change is a patch that make applies to a copy of
# them; the new RTL's synthesis is the golden netlist of the ECO, which works
# on each grade's recovered layout.
ECO           := eco1
ECO_PATCH     := eco/tile_count.patch
ECO_SRC       := build/$(ECO)/src
ECO_DIR       := $(BUILD)/$(ECO)
ECO_STAMPS    := $(ECO_DIR)/stamps
ECO_RTL_FILES  = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RELEASE_RTL_FILES))
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/$(TOP).v

.PHONY: eco-src eco-synth

# The copy serves every grade and the derivative, so its stamp is theirs too.
ECO_SRC_STAMP := build/$(ECO)/stamps/src.sum

$(ECO_SRC_STAMP): FORCE
	$(call stamp,$(ECO_PATCH) $(RELEASE_RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.sh tb/models/*.sv)),)

$(ECO_SRC)/applied: $(ECO_SRC_STAMP)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_SRC)/applied

$(ECO_DIR)/stamps/synth.sum: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,LANES=$(LANES) SDC=$(SDC))

$(ECO_SYNTH_NETLIST): SYNTH_DIR := $(ECO_DIR)/synth
$(ECO_SYNTH_NETLIST): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/stamps/synth.sum
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

eco-synth: $(ECO_SYNTH_NETLIST)

# Start of the ECO
# Release 1.1's closed and recovered layouts of the grade, rebuilt from
# rtl/ and the release's flow and held to the digests that run r12 recorded.
# A checkout whose rtl/ is not the release's cannot rebuild them.
RELEASE_DIGESTS := eco/release_1.1.sha256
RELEASE_CHECK    = python3 scripts/release_digests.py $(RELEASE_DIGESTS)
ECO_START_BAD   := $(ECO_DIR)/start_fails

.PHONY: eco-rtl eco-start eco-start-fails

eco-rtl:
	$(RELEASE_CHECK) $(RTL_FILES) || { echo "rtl/ is not release 1.1's RTL, from which the ECO's start is built" \
	  "(see $(RELEASE_DIGESTS) for the release's commit)"; exit 1; }

eco-start: eco-rtl
	$(MAKE) recover
	$(RELEASE_CHECK) $(FINAL_DEF) $(RECOVERED_DEF) || { echo "the rebuilt start is not release 1.1's layout"; exit 1; }

# The start check must fail on a recovered layout with one cell moved.
eco-start-fails:
	rm -rf $(ECO_START_BAD)
	mkdir -p $(ECO_START_BAD)
	awk '/^COMPONENTS/ { inside = 1 } inside && /PLACED \(/ && !done { sub(/PLACED \( [0-9]+/, "&0"); done = 1 } { print }' \
	  $(RECOVERED_DEF) > $(ECO_START_BAD)/$(TOP).def
	! cmp -s $(RECOVERED_DEF) $(ECO_START_BAD)/$(TOP).def
	status=0; $(RELEASE_CHECK) $(RECOVERED_DEF)=$(ECO_START_BAD)/$(TOP).def > $(ECO_START_BAD)/check.log || status=$$?; \
	  cat $(ECO_START_BAD)/check.log; test $$status -eq 1
	grep -q '^FAIL $(RECOVERED_DEF): .* is not the release' $(ECO_START_BAD)/check.log

# Patch
# Derived from the recovered layout's netlist and the new RTL's synthesis,
# and committed beside the stage that applies it, so that a reader sees
# every added cell and connection. A derived patch that differs from the
# committed one stops the build. The registers compared by proof are those
# of the modules that the RTL patch changes.
ECO_PATCH_FILE  := eco/patch_$(LEVEL).tcl
ECO_CHAINS_FILE := eco/scan_chains_$(LEVEL).tsv
ECO_WORK        := $(ECO_DIR)/patch
ECO_SCOPE       := u_csr. u_out_stage.
ECO_DERIVE = python3 scripts/eco_patch.py --golden $(ECO_SYNTH_NETLIST) --liberty $(PLATFORM_DIR)/lib/NLDM \
  --sat "$(SAT_SOLVER)" --level $(LEVEL) $(foreach scope,$(ECO_SCOPE),--scope $(scope))

.PHONY: eco-patch eco-patch-update

$(ECO_DIR)/stamps/patch.sum: FORCE | eco-start $(ECO_SYNTH_NETLIST)
	$(call stamp,$(RECOVERED_RESULTS)/6_final.v $(RECOVERED_RESULTS)/6_final.def $(SCAN_CHAINS) $(ECO_SYNTH_NETLIST) \
	  scripts/eco_patch.py tools/eco.mk,SCOPE=$(ECO_SCOPE))

$(ECO_WORK)/patch.tcl: $(ECO_DIR)/stamps/patch.sum
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK)
	$(ECO_DERIVE) --layout $(RECOVERED_RESULTS)/6_final.v --def $(RECOVERED_RESULTS)/6_final.def \
	  --chains $(SCAN_CHAINS) --chains-out $(ECO_WORK)/scan_chains.tsv --work $(ECO_WORK)/solver \
	  --patched $(ECO_WORK)/patched.v --out $@.new | tee $(ECO_WORK)/patch.log
	mv $@.new $@

eco-patch: $(ECO_WORK)/patch.tcl
	cmp $(ECO_WORK)/patch.tcl $(ECO_PATCH_FILE) && cmp $(ECO_WORK)/scan_chains.tsv $(ECO_CHAINS_FILE) \
	  || { echo "the committed patch differs from the one derived now: see $(ECO_WORK), then make eco-patch-update"; exit 1; }

eco-patch-update: $(ECO_WORK)/patch.tcl
	cp $(ECO_WORK)/patch.tcl $(ECO_PATCH_FILE)
	cp $(ECO_WORK)/scan_chains.tsv $(ECO_CHAINS_FILE)

# ECO stage
# The patch and its clock cells on the recovered, routed database; the
# flow's final stage then writes the database, netlist, parasitics and GDS
# as a variant of the flow.
ECO_RESULTS   := $(FLOW_DIR)/results/asap7/$(TOP)/$(ECO)
ECO_ODB       := $(ECO_RESULTS)/6_final.odb
ECO_FINAL_DIR := $(FLOW_DIR)/final_$(ECO)
ECO_DEF       := $(ECO_FINAL_DIR)/$(TOP).def
ECO_GDS       := $(ECO_FINAL_DIR)/$(TOP).gds
ECO_CHAINS    := $(ECO_RESULTS)/scan_chains.tsv
COUNT_CLOCK_BUFFER := BUFx6f_ASAP7_75t_R
ISOLATION_BUFFER   := BUFx2_ASAP7_75t_R

# Margins of the new paths' repair (ps), the flow's own
ECO_SETUP_MARGIN := 10
ECO_HOLD_MARGIN  := 22

# Released paths with less setup slack than this (ps) keep their nets free of
# new loads, which a buffer at the driver takes over
ECO_ISOLATION_MARGIN := 25

.PHONY: eco

$(ECO_DIR)/stamps/stage.sum: FORCE | eco-patch
	$(call stamp,$(RECOVERED_ODB) $(ECO_PATCH_FILE) $(ECO_CHAINS_FILE) eco/tile_count.tcl $(SDC_FILES) $(FLOW_SETTINGS) \
	  flow/write_def.tcl tools/tools.mk tools/eco.mk,BACKEND_CORES=$(BACKEND_CORES) BUFFER=$(COUNT_CLOCK_BUFFER) $(ISOLATION_BUFFER) \
	  SETUP=$(ECO_SETUP_MARGIN) HOLD=$(ECO_HOLD_MARGIN) ISOLATION=$(ECO_ISOLATION_MARGIN))

$(ECO_GDS): $(ECO_DIR)/stamps/stage.sum
	rm -rf $(ECO_RESULTS) $(ECO_FINAL_DIR) $(ECO_DIR)/stage
	mkdir -p $(ECO_RESULTS) $(ECO_DIR)/stage
	PLATFORM_DIR=$(PLATFORM_DIR) ODB_FILE=$(RECOVERED_ODB) PATCH_FILE=$(ECO_PATCH_FILE) \
	  COUNT_CLOCK_BUFFER=$(COUNT_CLOCK_BUFFER) FUNC_SDC=$(SDC) \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  MIN_CLK_ROUTING_LAYER=M4 OUTPUT_ODB=$(ECO_RESULTS)/6_1_fill.odb ISOLATION_BUFFER=$(ISOLATION_BUFFER) \
	  ISOLATION_SETUP_MARGIN=$(ECO_ISOLATION_MARGIN) \
	  WORK_DIR=$(ECO_DIR)/stage \
	  $(PNR_BACKEND_SCRIPT) eco/tile_count.tcl > $(ECO_DIR)/stage.log 2>&1 || { tail -20 $(ECO_DIR)/stage.log; exit 1; }
	grep -E '^(Patch:|Count clock:|Nets routed again:|Cells added)' $(ECO_DIR)/stage.log
	cp $(RECOVERED_RESULTS)/5_route.sdc $(RECOVERED_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	cp $(ECO_CHAINS_FILE) $(ECO_CHAINS)
	$(BACKEND_MAKE) FLOW_VARIANT=$(ECO) do-6_final.sdc do-6_report do-gds
	mkdir -p $(ECO_FINAL_DIR)
	ODB_FILE=$(ECO_ODB) DEF_FILE=$(ECO_DEF) $(PNR_SCRIPT) flow/write_def.tcl
	cp $(ECO_RESULTS)/6_final.gds $(ECO_GDS)

eco: $(ECO_GDS)

# Equivalence of a patched netlist with the new RTL's synthesis, register by
# register with scan_en held low, as for the layout of release 1.1
ECO_EQUIVALENCE_DIR := $(ECO_DIR)/equivalence

define eco_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	DESIGN_TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS)" VERILOG_FILE=$(ECO_SYNTH_NETLIST) \
	  NETLIST_FILE=$(1)/in/synthesized.v $(PNR_SCRIPT) flow/write_netlist.tcl > $(1)/netlists.log 2>&1
	$(2) NETLIST_FILE=$(1)/in/placed.v $(PNR_SCRIPT) flow/write_netlist.tcl >> $(1)/netlists.log 2>&1
	echo "$$LAYOUT_JOB" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIVALENCE) 2>&1 | tee run.log
endef

.PHONY: eco-equivalence eco-ci

eco-equivalence: $(ECO_GDS)
	$(call eco_equivalence,$(ECO_EQUIVALENCE_DIR),ODB_FILE=$(ECO_ODB))

# In CI the patch is derived from the placed netlist of release 1.1's RTL and
# applied there, and the result is proved equal to the new RTL's synthesis.
ECO_CI_DIR := $(ECO_DIR)/ci

eco-ci: $(EQUIVALENCE_DIR)/passed $(ECO_SYNTH_NETLIST)
	rm -rf $(ECO_CI_DIR)
	mkdir -p $(ECO_CI_DIR)
	$(ECO_DERIVE) --layout $(EQUIVALENCE_DIR)/layout/in/placed.v --def $(PLACED_DEF) \
	  --chains $(SCAN_CHAINS) --chains-out $(ECO_CI_DIR)/scan_chains.tsv --work $(ECO_CI_DIR)/solver \
	  --patched $(ECO_CI_DIR)/patched.v --out $(ECO_CI_DIR)/patch.tcl | tee $(ECO_CI_DIR)/patch.log
	$(call eco_equivalence,$(ECO_CI_DIR)/equivalence,DESIGN_TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LEFS="$(MACRO_LEFS)" VERILOG_FILE=$(ECO_CI_DIR)/patched.v)

# Hand-off views and checks of the ECO'd layout
# The release 1.1 hand-off rules, on the ECO'd layout, into a folder of the
# ECO's own; its leakage report sets the recovered layout of release 1.1
# beside it. The views are committed in views/eco1/ (views/fast/eco1/).
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_VIEWS_DIR   := $(VIEWS_DIR)/$(ECO)
ECO_HANDOFF = $(MAKE) -o $(ECO_GDS) HANDOFF_DIR=$(ECO_HANDOFF_DIR) STAMPS=$(ECO_DIR)/stamps/handoff \
  RESULTS=$(RECOVERED_RESULTS) RECOVERED_RESULTS=$(ECO_RESULTS) RECOVERED_ODB=$(ECO_ODB) RECOVERED_GDS=$(ECO_GDS) \
  VIEW_NOTE="Generated by make eco-handoff (flow/handoff.tcl) from the tile counter ECO of $(LEVEL), release 1.2; do not edit" \
  LEAKAGE_BEFORE_TITLE="Recovered layout of release 1.1" LEAKAGE_AFTER_TITLE="Layout of release 1.2 with the tile counter (hand-off)"

.PHONY: eco-handoff eco-views eco-abstract eco-checks

eco-handoff: $(ECO_GDS)
	$(ECO_HANDOFF) handoff

eco-views: eco-handoff
	mkdir -p $(ECO_VIEWS_DIR)
	cp $(ECO_HANDOFF_DIR)/$(LEVEL).lef $(ECO_HANDOFF_DIR)/$(LEVEL)_ss.lib $(ECO_HANDOFF_DIR)/$(LEVEL)_ff.lib $(ECO_VIEWS_DIR)/

eco-abstract: eco-handoff
	python3 scripts/compare_abstracts.py $(RELEASED_LEF) $(ECO_HANDOFF_DIR)/$(LEVEL).lef
	$(ECO_HANDOFF) check-abstract-fails

eco-checks: $(ECO_GDS)
	$(MAKE) -o $(ECO_GDS) checks CHECK_NETLIST=$(ECO_RESULTS)/6_final.v CHECK_DEF=$(ECO_RESULTS)/6_final.def \
	  CHECK_SPEF=$(ECO_RESULTS)/6_final.spef CHECKS_DIR=$(ECO_DIR)/checks SCAN_CHAINS=$(ECO_CHAINS) \
	  CHECK_SYNTH=$(ECO_SYNTH_NETLIST) CHECK_DESIGN=eco/halfbeak_eco1.json

# Sign-off of release 1.2
# Each grade's release 1.1 layouts are rebuilt and held to their digests,
# the ECO is applied, and the ECO'd layout is proved equal to the new RTL
# and signed off with its hand-off views and the project's own checks. The
# 1.125 GHz grade's start is built first, as the 1.25 GHz grade takes its
# floorplan from it, and the copy of the new RTL before both; then the two
# grades run side by side.
.PHONY: signoff-release-1.2 eco-signoff eco-signoff-grades eco-signoff-1125 eco-signoff-1250

signoff-release-1.2:
	$(MAKE) -j1 eco-start eco-src GRADE=
	$(MAKE) -j1 eco-src GRADE=fast
	$(MAKE) -j2 --output-sync=target eco-signoff-grades

eco-signoff-grades: eco-signoff-1125 eco-signoff-1250

eco-signoff-1125:
	$(MAKE) -j1 eco-signoff GRADE=

eco-signoff-1250:
	$(MAKE) -j1 eco-signoff GRADE=fast

eco-signoff:
	$(MAKE) eco
	$(MAKE) eco-start-fails eco-equivalence eco-handoff
	signoff run signoff/$(LEVEL)_$(ECO).toml $(SIGNOFF_ARGS)
	$(MAKE) eco-checks eco-abstract

# The release 1.2 testbench on an engine of three lanes, as tb/lanes3.sh
# runs release 1.1's: the instance takes LANES = 3 in a copy of the bench,
# and every run of the ECO's design file runs with +lanes=3.
ECO_LANES3 := build/$(ECO)/lanes3
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/halfbeak_eco1.json"))["bench"]["files"]))')
KIT_SEQ_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: eco-bench-lanes3

eco-bench-lanes3: $(ECO_SRC)/applied
	rm -rf $(ECO_LANES3)
	mkdir -p $(ECO_LANES3)
	sed 's/^  halfbeak dut (/  halfbeak #(.LANES(3)) dut (/' $(ECO_SRC)/tb/halfbeak_tb.sv > $(ECO_LANES3)/halfbeak_tb.sv
	grep -q 'halfbeak #(.LANES(3)) dut' $(ECO_LANES3)/halfbeak_tb.sv
	$(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module halfbeak_tb --Mdir $(ECO_LANES3)/obj \
	  -j 4 --build-jobs 4 --output-split 3000 -o halfbeak_tb -v $(KIT_SEQ_MODEL) \
	  $(filter-out $(ECO_SRC)/tb/halfbeak_tb.sv,$(ECO_BENCH_FILES)) $(ECO_RTL_FILES) $(ECO_LANES3)/halfbeak_tb.sv \
	  > $(ECO_LANES3)/build.log 2>&1 || { tail -20 $(ECO_LANES3)/build.log; exit 1; }
	python3 -c 'import json; print("\n".join(json.load(open("eco/halfbeak_eco1.json"))["bench"]["plusargs"]))' \
	  > $(ECO_LANES3)/runs.txt
	failed=0; while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  $(ECO_LANES3)/obj/halfbeak_tb $$plusargs +lanes=3 +period_ns=0.889 > $(ECO_LANES3)/$$name.log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' $(ECO_LANES3)/$$name.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(ECO_LANES3)/$$name.log; \
	  then echo "PASS $$name"; else echo "FAIL $$name (see $(ECO_LANES3)/$$name.log)"; failed=1; fi; \
	done < $(ECO_LANES3)/runs.txt; test $$failed -eq 0

# Three-lane derivative of release 1.3
# Its source is a copy: release 1.1's RTL and testbench with the tile
# counter's patch, and the top's LANES default set to 3. The copy must
# differ from release 1.2's source in that default alone.
L3_STAMPS := build/l3/stamps

.PHONY: l3-src

$(L3_STAMPS)/src.sum: FORCE
	$(call stamp,$(ECO_PATCH) $(RELEASE_RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.sh tb/models/*.sv)),)

$(L3_SRC)/applied: $(L3_STAMPS)/src.sum $(ECO_SRC)/applied
	rm -rf $(L3_SRC)
	mkdir -p $(L3_SRC)
	cp -r rtl tb $(L3_SRC)/
	patch -p1 -s -d $(L3_SRC) < $(ECO_PATCH)
	sed -i 's/^  parameter int LANES = 4$$/  parameter int LANES = 3/' $(L3_SRC)/rtl/$(TOP).sv
	$(call l3_src_check,$(L3_SRC))
	touch $@

# $(1) is the copy to hold to release 1.2's source
define l3_src_check
	diff -r -x applied $(ECO_SRC) $(1) > $(1).diff || true
	printf '%s\n' 'diff -r -x applied $(ECO_SRC)/rtl/$(TOP).sv $(1)/rtl/$(TOP).sv' 7c7 \
	  '<   parameter int LANES = 4' --- '>   parameter int LANES = 3' > $(1).expected
	cmp -s $(1).diff $(1).expected || { echo "the derivative's source differs from release 1.2's" \
	  "in more than the LANES default:"; cat $(1).diff; exit 1; }
endef

l3-src: $(L3_SRC)/applied

# The check must fail on a copy with one more change, here a blank line.
L3_SRC_BAD := build/l3/src_fails

.PHONY: l3-src-fails l3-src-check

l3-src-check:
	$(call l3_src_check,$(L3_SRC_CHECK))

l3-src-fails: $(L3_SRC)/applied
	rm -rf $(L3_SRC_BAD)
	mkdir -p $(L3_SRC_BAD)
	cp -r $(L3_SRC) $(L3_SRC_BAD)/src
	sed -i '1a\\' $(L3_SRC_BAD)/src/rtl/hb_csr.sv
	status=0; $(MAKE) --no-print-directory l3-src-check L3_SRC_CHECK=$(L3_SRC_BAD)/src > $(L3_SRC_BAD)/check.log 2>&1 \
	  || status=$$?; \
	  cat $(L3_SRC_BAD)/check.log; test $$status -ne 0
	grep -q "in more than the LANES default" $(L3_SRC_BAD)/check.log
	grep -q '^diff -r -x applied $(ECO_SRC)/rtl/hb_csr.sv' $(L3_SRC_BAD)/check.log

# Unit testbench of TILE_COUNT against the clk cycle of each register
# access, with both lane counts in every run. The top-level bench cannot
# see that cycle. It runs on release 1.2's source, and as an extra bench in
# the derivative's sign-off.
COUNT_BENCH_RTL   ?= $(ECO_SRC)/rtl
COUNT_BENCH_DIR   ?= build/eco1/count_bench
COUNT_BENCH_FILES := tests/tile_count_unit.sv tests/tile_count_tb.sv
COUNT_BENCH_RUNS  := +seed=1 +seed=2

# $(1) is the build folder, $(2) the RTL folder
define count_bench_build
	rm -rf $(1)/obj
	mkdir -p $(1)
	$(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tile_count_tb --Mdir $(1)/obj \
	  -j 4 --build-jobs 4 -o tile_count_tb -v $(KIT_SEQ_MODEL) $(patsubst rtl/%,$(2)/%,$(RELEASE_RTL_FILES)) \
	  $(COUNT_BENCH_FILES) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

.PHONY: count-bench count-bench-fails

count-bench: $(ECO_SRC)/applied
	$(call count_bench_build,$(COUNT_BENCH_DIR),$(COUNT_BENCH_RTL))
	failed=0; for plusargs in $(COUNT_BENCH_RUNS); do \
	  name=$$(echo "$$plusargs" | tr -d '+'); \
	  $(COUNT_BENCH_DIR)/obj/tile_count_tb $$plusargs +period_ns=0.889 > $(COUNT_BENCH_DIR)/$$name.log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' $(COUNT_BENCH_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(COUNT_BENCH_DIR)/$$name.log; \
	  then echo "PASS $$name"; else echo "FAIL $$name (see $(COUNT_BENCH_DIR)/$$name.log)"; failed=1; fi; \
	done; test $$failed -eq 0

# The bench must fail on an output stage whose tile pulse is the handshake
# itself rather than its register, which moves the count a cycle early.
COUNT_BENCH_BAD := $(COUNT_BENCH_DIR)/early

count-bench-fails: $(ECO_SRC)/applied
	rm -rf $(COUNT_BENCH_BAD)
	mkdir -p $(COUNT_BENCH_BAD)/rtl
	cp $(patsubst rtl/%,$(COUNT_BENCH_RTL)/%,$(RELEASE_RTL_FILES)) $(COUNT_BENCH_BAD)/rtl/
	sed -e '/^      tile_sent <= 1.b0;$$/d' -e '/^      tile_sent <= out_valid & pix_tready & out_last;$$/d' \
	  -e 's/^  assign pix_tlast = out_last;$$/&\n  assign tile_sent = out_valid \& pix_tready \& out_last;/' \
	  $(COUNT_BENCH_RTL)/hb_out_stage.sv > $(COUNT_BENCH_BAD)/rtl/hb_out_stage.sv
	grep -q '^  assign tile_sent = out_valid & pix_tready & out_last;$$' $(COUNT_BENCH_BAD)/rtl/hb_out_stage.sv
	! grep -q 'tile_sent <=' $(COUNT_BENCH_BAD)/rtl/hb_out_stage.sv
	$(call count_bench_build,$(COUNT_BENCH_BAD),$(COUNT_BENCH_BAD)/rtl)
	$(COUNT_BENCH_BAD)/obj/tile_count_tb +seed=1 +period_ns=0.889 > $(COUNT_BENCH_BAD)/run.log 2>&1 || true
	grep -v '^- ' $(COUNT_BENCH_BAD)/run.log | tail -n 1 | grep '^BENCH FAIL'
	for lanes in 4 3; do \
	  grep -m1 "^BENCH FAIL lanes=$$lanes: TILE_COUNT read .*: the count moves 1 cycle early$$" $(COUNT_BENCH_BAD)/run.log || exit 1; \
	done

# Spare cells of the derivative
# The floorplan writes the table of the spare cells; every script that walks
# flops or clock pins skips exactly its instances. Each such check must still
# fail on a scan flop that the table leaves out: a copy of the table without
# its first flop. The table of the routed layout, held to the floorplan's,
# is committed with the derivative's views.
SPARES_BAD       := $(BUILD)/checks/spares_fails
SPARE_TABLE_FILE  = $(CHECKS_DIR)/spare_cells_$(basename $(notdir $(CHECK_DEF))).tsv
SPARE_TABLE       = PLATFORM_DIR=$(PLATFORM_DIR) SPARE_CELLS=$(SPARE_CELLS) $(CHECK_OPENROAD) scripts/spare_table.tcl

.PHONY: spare-table spare-table-fails spares-fails check-floorplan-utilization-fails check-floorplan-spares-fails \
  scan-flush-spares-fails register-report-spares-fails

spare-table: $(CHECK_DEF)
	mkdir -p $(CHECKS_DIR)
	DEF_FILE=$(CHECK_DEF) SPARE_TABLE=$(SPARE_TABLE_FILE) $(SPARE_TABLE) > $(SPARE_TABLE_FILE:.tsv=.log) 2>&1 \
	  || { grep -e '^SPARE CELLS' -e '^Error' $(SPARE_TABLE_FILE:.tsv=.log) | head -20; exit 1; }
	grep -e '^Spare island' -e '^Used spare' -e '^Spare cells of' $(SPARE_TABLE_FILE:.tsv=.log)

# The table check must fail on a table that gives one gate another master.
spare-table-fails: $(CHECK_DEF)
	mkdir -p $(SPARES_BAD)
	awk -F'\t' -v OFS='\t' '!done && $$2 ~ /^NAND2x1_/ { sub(/^NAND2x1_/, "NOR2x1_", $$2); done = 1; print $$1 > "$(SPARES_BAD)/gate" } \
	  { print }' $(SPARE_CELLS) > $(SPARES_BAD)/table_master.tsv
	test -s $(SPARES_BAD)/gate
	status=0; DEF_FILE=$(CHECK_DEF) SPARE_TABLE=$(SPARES_BAD)/table_routed.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	  SPARE_CELLS=$(SPARES_BAD)/table_master.tsv $(CHECK_OPENROAD) scripts/spare_table.tcl > $(SPARES_BAD)/table.log 2>&1 \
	  || status=$$?; grep '^SPARE CELLS' $(SPARES_BAD)/table.log || true; test $$status -eq 1
	grep -qx "SPARE CELLS FAIL: $$(cat $(SPARES_BAD)/gate) is a NAND2x1_ASAP7_75t_R, the table lists a NOR2x1_ASAP7_75t_R" \
	  $(SPARES_BAD)/table.log

$(SPARES_BAD)/spare_cells.tsv: $(SPARE_CELLS)
	mkdir -p $(@D)
	awk -F'\t' '!done && $$2 ~ /^SDF/ && $$7 != "used" { done = 1; print $$1 > "$(@D)/flop"; next } { print }' $(SPARE_CELLS) > $@.new
	test -s $(@D)/flop
	mv $@.new $@

check-floorplan-spares-fails: $(PLACED_DEF) $(SPARES_BAD)/spare_cells.tsv
	status=0; $(CHECK_FLOORPLAN:$(SPARE_CELLS)=$(SPARES_BAD)/spare_cells.tsv) > $(SPARES_BAD)/floorplan.log || status=$$?; \
	  grep FAIL $(SPARES_BAD)/floorplan.log || true; test $$status -eq 1
	grep -q "^FAIL every scan flop in exactly one chain .*: 1 left out ($$(cat $(SPARES_BAD)/flop))$$" $(SPARES_BAD)/floorplan.log
	test $$(grep -c '^FAIL' $(SPARES_BAD)/floorplan.log) -eq 1

# The floorplan check must fail on a utilization target that the placed
# layout misses, here 58% against the 53% that sized the outline.
check-floorplan-utilization-fails: $(PLACED_DEF)
	mkdir -p $(SPARES_BAD)
	status=0; $(CHECK_FLOORPLAN) tests/cases/floorplan_utilization_l3.mk > $(SPARES_BAD)/utilization.log || status=$$?; \
	  grep FAIL $(SPARES_BAD)/utilization.log || true; test $$status -eq 1
	grep -q '^FAIL utilization [0-9.]*% of the core: target 58% +-1$$' $(SPARES_BAD)/utilization.log
	test $$(grep -c '^FAIL' $(SPARES_BAD)/utilization.log) -eq 1

scan-flush-spares-fails: $(CHECK_NETLIST) $(SCAN_CHAINS) $(SPARES_BAD)/spare_cells.tsv
	status=0; python3 scripts/scan_flush.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
	  --spares $(SPARES_BAD)/spare_cells.tsv --simulator "$(SIMULATE)" --out $(SPARES_BAD)/scan_flush \
	  > $(SPARES_BAD)/scan_flush.log 2>&1 || status=$$?; cat $(SPARES_BAD)/scan_flush.log; test $$status -eq 1
	grep -q "^1 scan flops of .* are in no chain and not in the spare-cell table, first $$(cat $(SPARES_BAD)/flop)$$" \
	  $(SPARES_BAD)/scan_flush.log

register-report-spares-fails: $(CHECK_DEF) $(SCAN_CHAINS) $(SPARES_BAD)/spare_cells.tsv
	status=0; REGISTER_REASONS=scripts/register_reasons.tsv REGISTER_REPORT=$(SPARES_BAD)/registers.txt \
	  $(REGISTER_CHECK:$(SPARE_CELLS)=$(SPARES_BAD)/spare_cells.tsv) > $(SPARES_BAD)/registers.log 2>&1 || status=$$?; \
	  grep -e '^REGISTER REPORT' -e '^Error' $(SPARES_BAD)/registers.log || true; test $$status -eq 1
	grep -q "^REGISTER REPORT FAIL: flop $$(cat $(SPARES_BAD)/flop) (SDF[^ ]*) is not in the spare-cell table" \
	  $(SPARES_BAD)/registers.log

spares-fails: scan-flush-spares-fails register-report-spares-fails spare-table-fails

# The placement's scan stitch and checks must fail on the same table, run as
# a variant of the flow: the stitch at the first global placement, where the
# left-out flop's clock trace ends at its tie cell, and the checks after the
# second, on the stitched design, where that flop is unclocked and off the
# chains.
PLACE_BAD_VARIANT := spares_fails
PLACE_BAD         := $(FLOW_DIR)/results/asap7/$(TOP)/$(PLACE_BAD_VARIANT)
PLACE_BAD_MAKE     = $(FLOW_MAKE) FLOW_VARIANT=$(PLACE_BAD_VARIANT) SPARE_CELLS=$(abspath $(SPARES_BAD)/spare_cells.tsv)

.PHONY: place-spares-fails

place-spares-fails: $(PLACED_DEF) $(SPARES_BAD)/spare_cells.tsv
	rm -rf $(PLACE_BAD) $(FLOW_DIR)/logs/asap7/$(TOP)/$(PLACE_BAD_VARIANT) $(FLOW_DIR)/reports/asap7/$(TOP)/$(PLACE_BAD_VARIANT)
	mkdir -p $(PLACE_BAD)
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(PLACE_BAD)/
	status=0; $(PLACE_BAD_MAKE) do-3_1_place_gp_skip_io > $(SPARES_BAD)/stitch.log 2>&1 || status=$$?; \
	  grep -e '^Error' -e 'no clock port' $(SPARES_BAD)/stitch.log | head -5 || true; test $$status -ne 0
	grep -q "Scan flop $$(cat $(SPARES_BAD)/flop) has no clock port" $(SPARES_BAD)/stitch.log
	cp $(RESULTS)/3_2_place_iop.odb $(PLACE_BAD)/
	status=0; $(PLACE_BAD_MAKE) do-3_3_place_gp > $(SPARES_BAD)/place_checks.log 2>&1 || status=$$?; \
	  grep -e '^FAIL' -e 'besides the spare' $(SPARES_BAD)/place_checks.log | head -5 || true; test $$status -ne 0
	grep -q "^Warning: 1 unclocked register/latch pins besides the spare cells'" $(SPARES_BAD)/place_checks.log
	grep -q "^FAIL: scan flop $$(cat $(SPARES_BAD)/flop) is not stitched" $(SPARES_BAD)/place_checks.log

# Three-lane engine (release 1.7)
# Its source is the derivative's with release 1.4's clamp count and release
# 1.7's mend of the reset synchronizers, each a patch on a copy of the one
# before: build/l3/clamp must differ from the derivative's copy in
# eco/clamp_count.patch alone, and build/l3/engine from build/l3/clamp in
# eco/reset_sync.patch and its test, eco/reset_pulse_tests_l3.patch, alone.
# GRADE=l3 lays this source out anew in the derivative's outline.
L3_CLAMP_PATCH := eco/clamp_count.patch
L3_CLAMP_SRC   := build/l3/clamp
L3_MEND_TESTS  := eco/reset_pulse_tests_l3.patch
L3_MEND_DIFF   := build/l3/mend.diff

.PHONY: l3-engine-src l3-engine-src-check l3-engine-src-fails

$(L3_STAMPS)/engine.sum: FORCE
	$(call stamp,$(L3_CLAMP_PATCH) $(RESET_PATCH) $(L3_MEND_TESTS),)

$(L3_ENGINE_SRC)/applied: $(L3_STAMPS)/engine.sum $(L3_SRC)/applied
	rm -rf $(L3_CLAMP_SRC) $(L3_ENGINE_SRC)
	mkdir -p $(L3_CLAMP_SRC)
	cp -r $(L3_SRC)/rtl $(L3_SRC)/tb $(L3_CLAMP_SRC)/
	patch -p1 -s -d $(L3_CLAMP_SRC) < $(L3_CLAMP_PATCH)
	$(call patch_only_check,$(L3_CLAMP_SRC),$(L3_SRC),$(L3_CLAMP_PATCH))
	cp -r $(L3_CLAMP_SRC) $(L3_ENGINE_SRC)
	patch -p1 -s -d $(L3_ENGINE_SRC) < $(RESET_PATCH)
	$(call adds_only_check,$(L3_MEND_TESTS))
	patch -p1 -s -d $(L3_ENGINE_SRC) < $(L3_MEND_TESTS)
	cat $(RESET_PATCH) $(L3_MEND_TESTS) > $(L3_MEND_DIFF)
	$(call patch_only_check,$(L3_ENGINE_SRC),$(L3_CLAMP_SRC),$(L3_MEND_DIFF))
	touch $@

l3-engine-src: $(L3_ENGINE_SRC)/applied

# Each copy must fail its check on one more change than its patches, here a
# blank line.
L3_ENGINE_BAD := build/l3/engine_fails

l3-engine-src-check:
	$(call patch_only_check,$(L3_CHECK_COPY),$(L3_CHECK_BASE),$(L3_CHECK_PATCH))

l3-engine-src-fails: $(L3_ENGINE_SRC)/applied
	rm -rf $(L3_ENGINE_BAD)
	mkdir -p $(L3_ENGINE_BAD)
	cp -r $(L3_CLAMP_SRC) $(L3_ENGINE_BAD)/clamp
	sed -i '1a\\' $(L3_ENGINE_BAD)/clamp/rtl/hb_out_stage.sv
	status=0; $(MAKE) --no-print-directory l3-engine-src-check L3_CHECK_COPY=$(L3_ENGINE_BAD)/clamp L3_CHECK_BASE=$(L3_SRC) \
	  L3_CHECK_PATCH=$(L3_CLAMP_PATCH) > $(L3_ENGINE_BAD)/clamp.log 2>&1 || status=$$?; \
	  cat $(L3_ENGINE_BAD)/clamp.log; test $$status -ne 0
	grep -q "in more than $(L3_CLAMP_PATCH)" $(L3_ENGINE_BAD)/clamp.log
	cp -r $(L3_ENGINE_SRC) $(L3_ENGINE_BAD)/engine
	sed -i '1a\\' $(L3_ENGINE_BAD)/engine/rtl/hb_reset_sync.sv
	status=0; $(MAKE) --no-print-directory l3-engine-src-check L3_CHECK_COPY=$(L3_ENGINE_BAD)/engine \
	  L3_CHECK_BASE=$(L3_CLAMP_SRC) L3_CHECK_PATCH=$(L3_MEND_DIFF) > $(L3_ENGINE_BAD)/engine.log 2>&1 || status=$$?; \
	  cat $(L3_ENGINE_BAD)/engine.log; test $$status -ne 0
	grep -q "in more than $(L3_MEND_DIFF)" $(L3_ENGINE_BAD)/engine.log

# The reset pulse run must fail on release 1.4's source with the test alone.
L3_PULSE_BAD := build/l3/reset_pulse_fails

.PHONY: l3-reset-pulse-fails

l3-reset-pulse-fails: $(L3_ENGINE_SRC)/applied
	rm -rf $(L3_PULSE_BAD)
	mkdir -p $(L3_PULSE_BAD)
	cp -r $(L3_CLAMP_SRC) $(L3_PULSE_BAD)/src
	patch -p1 -s -d $(L3_PULSE_BAD)/src < $(L3_MEND_TESTS)
	cmp -s $(L3_PULSE_BAD)/src/tb/halfbeak_tb.sv $(L3_ENGINE_SRC)/tb/halfbeak_tb.sv
	! cmp -s $(L3_PULSE_BAD)/src/rtl/hb_reset_sync.sv $(L3_ENGINE_SRC)/rtl/hb_reset_sync.sv
	$(call lp_bench_build,$(L3_PULSE_BAD),$(L3_PULSE_BAD)/src)
	$(L3_PULSE_BAD)/obj/halfbeak_tb $(RESET_PULSE_RUN) +lanes=3 > $(L3_PULSE_BAD)/run.log 2>&1 || true
	$(call reset_pulse_failed,$(L3_PULSE_BAD)/run.log)

# Sign-off of the three-lane engine
# Its source copies, flow, leakage recovery and hand-off views, with its
# abstract held to release 1.4's, then its closed and recovered layouts side
# by side, and the project's own checks on both. The flow's own make runs
# its stages in order, so it runs with one job.
.PHONY: signoff signoff-l3 l3-signoff-closed l3-signoff-recovered

signoff: signoff-release-1.7

signoff-l3:
	$(MAKE) -j1 l3-src l3-src-fails l3-engine-src l3-engine-src-fails l3-reset-pulse-fails
	$(MAKE) -j1 handoff check-abstract check-abstract-fails GRADE=l3
	$(MAKE) -j2 --output-sync=target l3-signoff-closed l3-signoff-recovered
	$(MAKE) -j1 level-checks GRADE=l3

l3-signoff-closed:
	signoff run signoff/$(TOP)_l3.toml $(SIGNOFF_ARGS)

l3-signoff-recovered:
	signoff run signoff/$(TOP)_l3_recovered.toml $(SIGNOFF_ARGS)

# Lower-power revision of release 1.5
# Release 1.2's four-lane source with two patches of its own. The mask
# workload's test only adds lines to the testbench, and on release 1.2's
# source alone it is the bench of the baseline's power run. The read skip
# then goes on top. Each copy must differ from the one before in its patch
# alone.
MASK_PATCH := eco/mask_workload.patch
LP_PATCH   := eco/read_skip.patch
MASK_DIR   := build/$(ECO)/mask
MASK_SRC   := $(MASK_DIR)/src
LP_DIR     := build/lp
LP_RTL_FILES = $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RELEASE_RTL_FILES))

.PHONY: mask-src mask-patch-check mask-patch-fails lp-src lp-src-check lp-src-fails

# $(1) is a patch that must add lines and change none
define adds_only_check
	awk '/^@@/ { hunk = 1; next } /^(diff|---|\+\+\+) / { hunk = 0; next } \
	  hunk && /^-/ { print "line " FNR " removes or changes a line: " $$0; bad = 1 } \
	  END { exit bad }' $(1) || { echo "$(1) changes existing lines"; exit 1; }
	grep -q '^+' $(1)
endef

# $(1) is the copy, $(2) the copy it was made from, $(3) its patch
define patch_only_check
	cd $(dir $(2)) && diff -ruN -x applied $(notdir $(2)) $(abspath $(1)) \
	  | grep -v -E '^(diff|---|\+\+\+) ' > $(abspath $(1)).diff || true
	grep -v -E '^(diff|---|\+\+\+) ' $(3) > $(1).expected
	cmp -s $(1).diff $(1).expected || { echo "$(1) differs from $(2) in more than $(3):"; \
	  diff $(1).expected $(1).diff | head -20; exit 1; }
endef

$(MASK_DIR)/stamps/src.sum: FORCE
	$(call stamp,$(MASK_PATCH),)

$(MASK_SRC)/applied: $(MASK_DIR)/stamps/src.sum $(ECO_SRC)/applied
	$(call adds_only_check,$(MASK_PATCH))
	rm -rf $(MASK_SRC)
	mkdir -p $(MASK_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(MASK_SRC)/
	patch -p1 -s -d $(MASK_SRC) < $(MASK_PATCH)
	$(call patch_only_check,$(MASK_SRC),$(ECO_SRC),$(MASK_PATCH))
	touch $@

mask-src: $(MASK_SRC)/applied

mask-patch-check:
	$(call adds_only_check,$(MASK_PATCH_CHECK))

# The check must fail on a copy of the patch that also changes one line of
# the testbench, here the default test's name.
MASK_PATCH_BAD := $(MASK_DIR)/patch_fails

mask-patch-fails: $(MASK_SRC)/applied
	rm -rf $(MASK_PATCH_BAD)
	mkdir -p $(MASK_PATCH_BAD)
	cd $(MASK_PATCH_BAD) && cp -r $(abspath $(MASK_SRC)) b && cp -r $(abspath $(ECO_SRC)) a && rm -f a/applied b/applied
	sed -i 's/test_name = "workload";$$/test_name = "mask";/' $(MASK_PATCH_BAD)/b/tb/halfbeak_tb.sv
	cd $(MASK_PATCH_BAD) && diff -ruN a b > bad.patch || true
	grep -q '^-.*test_name = "workload";' $(MASK_PATCH_BAD)/bad.patch
	status=0; $(MAKE) --no-print-directory mask-patch-check MASK_PATCH_CHECK=$(MASK_PATCH_BAD)/bad.patch \
	  > $(MASK_PATCH_BAD)/check.log 2>&1 || status=$$?; cat $(MASK_PATCH_BAD)/check.log; test $$status -ne 0
	grep -q "bad.patch changes existing lines" $(MASK_PATCH_BAD)/check.log

# Mask workload
# Its data comes from model/gen_mask.py, which stops on a missed bound before
# it writes. The bench is built from the copy with the mask test, as
# eco-bench-lanes3 builds release 1.2's, and runs the mask test alone.
MASK_CASES_BAD := $(MASK_DIR)/cases_fails
MASK_BENCH     := $(MASK_DIR)/bench
MASK_BENCH_BAD := $(MASK_DIR)/bench_fails
MASK_RTL_FILES  = $(patsubst rtl/%,$(MASK_SRC)/rtl/%,$(RELEASE_RTL_FILES))
MASK_RUN       := +test=mask +period_ns=0.889

# $(1) is a run's log: its last line is BENCH PASS and no line says BENCH FAIL.
# The simulator's own report lines start with a dash and follow the bench's.
define mask_passed
[ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1)
endef

.PHONY: mask-cases mask-cases-fails mask-bench mask-bench-fails

mask-cases:
	python3 model/gen_mask.py

# Without its curvilinear shapes the layout has too many records with
# frac = 0, so the generator must stop and write nothing.
mask-cases-fails:
	rm -rf $(MASK_CASES_BAD)
	mkdir -p $(MASK_CASES_BAD)
	status=0; python3 model/gen_mask.py --leave-out curvilinear --out $(MASK_CASES_BAD) > $(MASK_CASES_BAD)/generate.log 2>&1 \
	  || status=$$?; cat $(MASK_CASES_BAD)/generate.log; test $$status -eq 1
	grep -q '^FAIL records with frac 0: .*, outside 84% to 86%$$' $(MASK_CASES_BAD)/generate.log
	test -z "$$(ls -A $(MASK_CASES_BAD) | grep -v generate.log)"

$(MASK_BENCH)/obj/halfbeak_tb: $(MASK_SRC)/applied
	rm -rf $(MASK_BENCH)
	mkdir -p $(MASK_BENCH)
	$(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module halfbeak_tb --Mdir $(MASK_BENCH)/obj \
	  -j 4 --build-jobs 4 --output-split 3000 -o halfbeak_tb -v $(KIT_SEQ_MODEL) \
	  $(filter-out $(ECO_SRC)/tb/halfbeak_tb.sv,$(ECO_BENCH_FILES)) $(MASK_RTL_FILES) $(MASK_SRC)/tb/halfbeak_tb.sv \
	  > $(MASK_BENCH)/build.log 2>&1 || { tail -20 $(MASK_BENCH)/build.log; exit 1; }

mask-bench: $(MASK_BENCH)/obj/halfbeak_tb
	TIMEFORMAT='test=mask ran for %R s'; time { $(MASK_BENCH)/obj/halfbeak_tb $(MASK_RUN) > $(MASK_BENCH)/mask.log 2>&1 || true; }
	grep '^FIGURE mask_' $(MASK_BENCH)/mask.log || true
	if $(call mask_passed,$(MASK_BENCH)/mask.log); then echo "PASS test=mask"; \
	  else echo "FAIL test=mask (see $(MASK_BENCH)/mask.log)"; exit 1; fi

# The run must fail on expected beats with one beat cleared, here beat 3 of
# tile 6. It runs in a folder of its own that holds the changed data.
mask-bench-fails: $(MASK_BENCH)/obj/halfbeak_tb
	rm -rf $(MASK_BENCH_BAD)
	mkdir -p $(MASK_BENCH_BAD)/tests/cases/mask
	ln -s $(abspath tests/cases/bench) $(MASK_BENCH_BAD)/tests/cases/bench
	cp tests/cases/mask/mask_tiles.hex tests/cases/mask/mask_records.hex $(MASK_BENCH_BAD)/tests/cases/mask/
	awk '!/^\/\// && ++beat == 16 * 6 + 4 { $$0 = "0000000000000000" } { print }' tests/cases/mask/mask_beats.hex \
	  > $(MASK_BENCH_BAD)/tests/cases/mask/mask_beats.hex
	! cmp -s tests/cases/mask/mask_beats.hex $(MASK_BENCH_BAD)/tests/cases/mask/mask_beats.hex
	cd $(MASK_BENCH_BAD) && $(abspath $(MASK_BENCH))/obj/halfbeak_tb $(MASK_RUN) > mask.log 2>&1 || true
	grep 'BENCH FAIL' $(MASK_BENCH_BAD)/mask.log || true
	if $(call mask_passed,$(MASK_BENCH_BAD)/mask.log); then echo "the run passed on a wrong beat"; exit 1; fi
	grep -q 'tile 6 beat 3: got [0-9a-f]* last 0, expected 0000000000000000' $(MASK_BENCH_BAD)/mask.log

$(LP_DIR)/stamps/src.sum: FORCE
	$(call stamp,$(LP_PATCH),)

$(LP_SRC)/applied: $(LP_DIR)/stamps/src.sum $(MASK_SRC)/applied
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(MASK_SRC)/rtl $(MASK_SRC)/tb $(LP_SRC)/
	patch -p1 -s -d $(LP_SRC) < $(LP_PATCH)
	$(call patch_only_check,$(LP_SRC),$(MASK_SRC),$(LP_PATCH))
	touch $@

lp-src: $(LP_SRC)/applied

# The copy must fail its check on one more change than the patch, here a
# blank line.
LP_SRC_BAD := $(LP_DIR)/src_fails

lp-src-check:
	$(call patch_only_check,$(LP_SRC_CHECK),$(MASK_SRC),$(LP_PATCH))

lp-src-fails: $(LP_SRC)/applied
	rm -rf $(LP_SRC_BAD)
	mkdir -p $(LP_SRC_BAD)
	cp -r $(LP_SRC) $(LP_SRC_BAD)/src
	sed -i '1a\\' $(LP_SRC_BAD)/src/rtl/hb_lane.sv
	status=0; $(MAKE) --no-print-directory lp-src-check LP_SRC_CHECK=$(LP_SRC_BAD)/src \
	  > $(LP_SRC_BAD)/check.log 2>&1 || status=$$?; cat $(LP_SRC_BAD)/check.log; test $$status -ne 0
	grep -q "in more than $(LP_PATCH)" $(LP_SRC_BAD)/check.log

# Release 1.2's layout
# The revision is a drop-in for the 1.125 GHz layout that release 1.2
# handed off: its floorplan, frozen checks and baseline read that layout,
# rebuilt from committed files and held to the digest of a clean rebuild at
# release 1.2's commit.
LP_REFERENCE_DEF := build/flow/final_eco1/$(TOP).def
LP_DIGESTS       := eco/release_1.2.sha256
LP_REFERENCE_BAD := $(LP_DIR)/reference_fails

.PHONY: lp-reference lp-reference-fails

lp-reference:
	$(MAKE) -j1 eco-start eco-src GRADE=
	$(MAKE) -j1 eco GRADE=
	python3 scripts/release_digests.py $(LP_DIGESTS) $(LP_REFERENCE_DEF)

# The check must fail on a copy of that layout with one pin moved.
lp-reference-fails:
	rm -rf $(LP_REFERENCE_BAD)
	mkdir -p $(LP_REFERENCE_BAD)
	awk '/^ *- pix_tlast / { pin = 1 } pin && /\+ (FIXED|PLACED) \(/ && !done { sub(/\( [0-9]+/, "&0"); done = 1 } { print }' \
	  $(LP_REFERENCE_DEF) > $(LP_REFERENCE_BAD)/$(TOP).def
	! cmp -s $(LP_REFERENCE_DEF) $(LP_REFERENCE_BAD)/$(TOP).def
	status=0; python3 scripts/release_digests.py $(LP_DIGESTS) $(LP_REFERENCE_DEF)=$(LP_REFERENCE_BAD)/$(TOP).def \
	  > $(LP_REFERENCE_BAD)/check.log || status=$$?; cat $(LP_REFERENCE_BAD)/check.log; test $$status -eq 1
	grep -q '^FAIL $(LP_REFERENCE_DEF): .* is not the release' $(LP_REFERENCE_BAD)/check.log

# Baseline
# Release 1.2's layout on the sustained workload, by its own configuration,
# and on the mask workload, by a configuration of the revision's; only the
# power check runs, and each run's power is broken down by group, unit and
# macro.
LP_BASELINE := $(LP_DIR)/baseline
POWER_BREAKDOWN = python3 scripts/power_breakdown.py

.PHONY: lp-baseline

lp-baseline: mask-src
	signoff run signoff/$(TOP)_eco1.toml --only power --out $(LP_BASELINE)/workload
	signoff run signoff/$(TOP)_lp_baseline.toml --only power --out $(LP_BASELINE)/mask
	$(POWER_BREAKDOWN) --signoff $(LP_BASELINE)/workload --netlist $(FLOW_DIR)/results/asap7/$(TOP)/$(ECO)/6_final.v \
	  --title "Release 1.2, sustained workload" --out $(LP_BASELINE)/power_workload.txt
	$(POWER_BREAKDOWN) --signoff $(LP_BASELINE)/mask --netlist $(FLOW_DIR)/results/asap7/$(TOP)/$(ECO)/6_final.v \
	  --title "Release 1.2, mask workload" --out $(LP_BASELINE)/power_mask.txt

# Read skip
# The revision's bench is built as release 1.2's, with the kit's sequential
# cells for the clock gates, and runs the design file's runs. $(1) is the
# build folder, $(2) the source copy.
LP_BENCH := $(LP_DIR)/bench

define lp_bench_build
	rm -rf $(1)/obj
	mkdir -p $(1)
	$(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module halfbeak_tb --Mdir $(1)/obj \
	  -j 4 --build-jobs 4 --output-split 3000 -o halfbeak_tb -v $(KIT_SEQ_MODEL) tb/models/fakeram_256x64.sv \
	  $(patsubst rtl/%,$(2)/rtl/%,$(RELEASE_RTL_FILES)) $(2)/tb/halfbeak_tb.sv \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# A run passes on BENCH PASS last, with no failure or error in its log $(1)
define lp_bench_passed
[ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' $(1)
endef

.PHONY: lp-cases lp-bench lp-assert-fails lp-mutants lp-mutants-check lp-mutants-fails

# The read skip's cases in tests/cases/frac_zero, from the reference model
lp-cases:
	python3 model/gen_frac_zero.py

lp-bench: $(LP_SRC)/applied
	$(call lp_bench_build,$(LP_BENCH),$(LP_SRC))
	python3 -c 'import json; print("\n".join(json.load(open("design_lp.json"))["bench"]["plusargs"]))' > $(LP_BENCH)/runs.txt
	failed=0; total=0; while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(LP_BENCH)/obj/halfbeak_tb $$plusargs +period_ns=0.889 > $(LP_BENCH)/$$name.log 2>&1 || true; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	  total=$$(awk "BEGIN { print $$total + $$seconds }"); \
	  if $(call lp_bench_passed,$(LP_BENCH)/$$name.log); then echo "PASS $$name $$seconds s"; \
	  else echo "FAIL $$name $$seconds s (see $(LP_BENCH)/$$name.log)"; failed=1; fi; \
	done < $(LP_BENCH)/runs.txt; echo "$$total s together"; test $$failed -eq 0

# The assertions must fail on a lane that reads both macros for every
# record. The run goes on past the first failure, so that both are seen.
LP_ASSERT_BAD := $(LP_DIR)/assert_fails

lp-assert-fails: $(LP_SRC)/applied
	rm -rf $(LP_ASSERT_BAD)
	mkdir -p $(LP_ASSERT_BAD)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_ASSERT_BAD)/
	sed -i -e 's/^  assign even_read = .*;$$/  assign even_read = render_read;/' \
	  -e 's/^  assign odd_read = .*;$$/  assign odd_read = render_read;/' $(LP_ASSERT_BAD)/rtl/hb_lane.sv
	test $$(grep -c -E '^  assign (even|odd)_read = render_read;$$' $(LP_ASSERT_BAD)/rtl/hb_lane.sv) -eq 2
	$(call lp_bench_build,$(LP_ASSERT_BAD),$(LP_ASSERT_BAD))
	$(LP_ASSERT_BAD)/obj/halfbeak_tb +test=stalls +seed=1 +period_ns=0.889 +verilator+error+limit+1000 \
	  > $(LP_ASSERT_BAD)/run.log 2>&1 || true
	grep -m1 -E 'Assertion failed in [^ ]*\.u_lane\.even_macro_shut' $(LP_ASSERT_BAD)/run.log
	grep -m1 -E 'Assertion failed in [^ ]*\.u_lane\.odd_macro_shut' $(LP_ASSERT_BAD)/run.log

# Hand-written mutants of the read skip, each a sed script on a copy of the
# lane. A mutant is caught when its run fails, by a wrong beat or an
# assertion. The stall run with seed 1 starts with frac 0 records of both
# parities, so it catches each within its first tiles. A mutant given a
# reason is argued equivalent and must pass instead.
# Each line: name|run|sed script|reason
define LP_MUTANTS
entry_flag_0|+test=stalls +seed=1|s/fraction_zero: entry_record\[59:52\] == 8'd0,/fraction_zero: 1'b0,/|
entry_flag_1|+test=stalls +seed=1|s/fraction_zero: entry_record\[59:52\] == 8'd0,/fraction_zero: 1'b1,/|
even_skip_inverted|+test=stalls +seed=1|s/assign even_read = render_read & ~(/assign even_read = render_read \& (/|
even_skip_stuck_off|+test=stalls +seed=1|s/assign even_read = render_read & ~(.*);/assign even_read = render_read;/|
even_skip_stuck_on|+test=stalls +seed=1|s/assign even_read = render_read & ~(.*);/assign even_read = 1'b0;/|
odd_skip_inverted|+test=stalls +seed=1|s/assign odd_read = render_read & ~(/assign odd_read = render_read \& (/|
odd_skip_stuck_off|+test=stalls +seed=1|s/assign odd_read = render_read & ~(.*);/assign odd_read = render_read;/|
odd_skip_stuck_on|+test=stalls +seed=1|s/assign odd_read = render_read & ~(.*);/assign odd_read = 1'b0;/|
parity_swapped|+test=stalls +seed=1|/assign even_read/s/& g4_angle.bin\[0\])/\& ~g4_angle.bin[0])/;/assign odd_read/s/& ~g4_angle.bin\[0\])/\& g4_angle.bin[0])/|
g5_flag_0|+test=stalls +seed=1|s/fraction_zero: g4_angle.fraction_zero,/fraction_zero: 1'b0,/|the select then always takes the sum, which equals the base sample for frac 0 (see p1_flag_0)
g5_flag_1|+test=stalls +seed=1|s/fraction_zero: g4_angle.fraction_zero,/fraction_zero: 1'b1,/|
p1_flag_0|+test=stalls +seed=1|s/p1_fraction_zero <= t2_blend.fraction_zero;/p1_fraction_zero <= 1'b0;/|frac 0 recodes to four zero digits and every Booth row ANDs the difference with them, so the step and the rounding bit are 0 even for an unknown difference, and the sum is the base sample
p1_flag_1|+test=stalls +seed=1|s/p1_fraction_zero <= t2_blend.fraction_zero;/p1_fraction_zero <= 1'b1;/|
p2_flag_0|+test=stalls +seed=1|s/p2_fraction_zero <= p1_fraction_zero;/p2_fraction_zero <= 1'b0;/|as p1_flag_0
p2_flag_1|+test=stalls +seed=1|s/p2_fraction_zero <= p1_fraction_zero;/p2_fraction_zero <= 1'b1;/|
p3_flag_0|+test=stalls +seed=1|s/p3_fraction_zero <= p2_fraction_zero;/p3_fraction_zero <= 1'b0;/|as p1_flag_0
p3_flag_1|+test=stalls +seed=1|s/p3_fraction_zero <= p2_fraction_zero;/p3_fraction_zero <= 1'b1;/|
select_swapped|+test=stalls +seed=1|s/p3_fraction_zero ? p3_base : p3_base + p3_step + 16'(p3_round_up);/p3_fraction_zero ? p3_base + p3_step + 16'(p3_round_up) : p3_base;/|
step_held|+test=stalls +seed=1|s/p1_difference <= difference;/p1_difference <= t2_blend.fraction_zero ? p1_difference : difference;/;s/p1_fraction_digits <= fraction_digits;/p1_fraction_digits <= t2_blend.fraction_zero ? p1_fraction_digits : fraction_digits;/;s/assign interpolated = p3_fraction_zero ? p3_base : /assign interpolated = /|
even_gate_odd_enable|+test=stalls +seed=1|/u_even_macro_gate/,/gclk/s/(even_enable)/(odd_enable)/|
odd_gate_even_enable|+test=stalls +seed=1|/u_odd_macro_gate/,/gclk/s/(odd_enable)/(even_enable)/|
gate_enables_swapped|+test=stalls +seed=1|/u_even_macro_gate/,/gclk/s/(even_enable)/(odd_enable)/;/u_odd_macro_gate/,/gclk/s/(odd_enable)/(even_enable)/|
even_gate_open|+test=stalls +seed=1|/u_even_macro_gate/,/gclk/s/(even_enable)/(1'b1)/|
odd_gate_open|+test=stalls +seed=1|/u_odd_macro_gate/,/gclk/s/(odd_enable)/(1'b1)/|
endef
export LP_MUTANTS

LP_MUTANTS_DIR  := $(LP_DIR)/mutants
LP_MUTANTS_LIST ?= $(LP_MUTANTS_DIR)/list.txt

# $(1) is the folder, $(2) the list
define lp_mutants_run
	failed=0; printf '%-22s %-20s %5s  %s\n' mutant run s verdict | tee $(1)/table.txt; \
	while IFS='|' read -r name run script reason; do \
	  copy=$(1)/$$name; rm -rf $$copy; mkdir -p $$copy; cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $$copy/; \
	  sed -i "$$script" $$copy/rtl/hb_lane.sv; \
	  if cmp -s $(LP_SRC)/rtl/hb_lane.sv $$copy/rtl/hb_lane.sv; then echo "$$name: the sed script changes nothing"; failed=1; continue; fi; \
	  $(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module halfbeak_tb --Mdir $$copy/obj \
	    -j 4 --build-jobs 4 --output-split 3000 -o halfbeak_tb -v $(KIT_SEQ_MODEL) tb/models/fakeram_256x64.sv \
	    $(patsubst rtl/%,$$copy/rtl/%,$(RELEASE_RTL_FILES)) $$copy/tb/halfbeak_tb.sv > $$copy/build.log 2>&1 \
	    || { echo "$$name: the build failed (see $$copy/build.log)"; failed=1; continue; }; \
	  start=$$(date +%s.%N); \
	  $$copy/obj/halfbeak_tb $$run +period_ns=0.889 > $$copy/run.log 2>&1 || true; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	  assertion=$$(grep -o -m1 -E '[a-z]+_macro_shut' $$copy/run.log || true); \
	  if $(call lp_bench_passed,$$copy/run.log); then \
	    if [ -n "$$reason" ]; then verdict="equivalent, passes: $$reason"; else verdict="survived"; failed=1; fi; \
	  elif [ -n "$$reason" ]; then verdict="argued equivalent, but caught"; failed=1; \
	  elif [ -n "$$assertion" ]; then verdict="caught by $$assertion"; \
	  elif grep -q -E '^BENCH FAIL at .*: tile [0-9]+ beat [0-9]+: got' $$copy/run.log; then verdict="caught by a wrong beat"; \
	  else verdict="caught: $$(grep -m1 -E 'BENCH FAIL|%Error' $$copy/run.log | cut -c1-80)"; fi; \
	  printf '%-22s %-20s %5s  %s\n' "$$name" "$$run" "$$seconds" "$$verdict" | tee -a $(1)/table.txt; \
	done < $(2); test $$failed -eq 0
endef

lp-mutants-check:
	$(call lp_mutants_run,$(dir $(LP_MUTANTS_LIST)),$(LP_MUTANTS_LIST))

lp-mutants: $(LP_SRC)/applied
	rm -rf $(LP_MUTANTS_DIR)
	mkdir -p $(LP_MUTANTS_DIR)
	printf '%s\n' "$$LP_MUTANTS" > $(LP_MUTANTS_DIR)/list.txt
	$(call lp_mutants_run,$(LP_MUTANTS_DIR),$(LP_MUTANTS_DIR)/list.txt)

# The check must fail on a mutant that survives without a reason, here the
# P3 flag stuck at 0 with its reason taken away.
LP_MUTANTS_BAD := $(LP_DIR)/mutants_fails

lp-mutants-fails: $(LP_SRC)/applied
	rm -rf $(LP_MUTANTS_BAD)
	mkdir -p $(LP_MUTANTS_BAD)
	printf '%s\n' "$$LP_MUTANTS" | grep '^p3_flag_0|' | cut -d'|' -f1-3 | sed 's/$$/|/' > $(LP_MUTANTS_BAD)/list.txt
	test $$(wc -l < $(LP_MUTANTS_BAD)/list.txt) -eq 1
	status=0; $(MAKE) --no-print-directory lp-mutants-check LP_MUTANTS_LIST=$(LP_MUTANTS_BAD)/list.txt \
	  > $(LP_MUTANTS_BAD)/check.log 2>&1 || status=$$?; cat $(LP_MUTANTS_BAD)/check.log; test $$status -ne 0
	grep -q '^p3_flag_0 .* survived$$' $(LP_MUTANTS_BAD)/check.log

# Power of the revision on both workloads, by group, unit and macro, from
# the sign-off runs of its handed-off layout
.PHONY: lp-power

lp-power:
	$(POWER_BREAKDOWN) --signoff build/signoff/$(TOP)_lp_recovered --netlist $(LP_DIR)/flow/results/asap7/$(TOP)/recovered/6_final.v \
	  --title "Release 1.5, sustained workload" --out $(LP_DIR)/power_workload.txt
	$(POWER_BREAKDOWN) --signoff build/signoff/$(TOP)_lp_mask --netlist $(LP_DIR)/flow/results/asap7/$(TOP)/recovered/6_final.v \
	  --title "Release 1.5, mask workload" --out $(LP_DIR)/power_mask.txt

# Sign-off of release 1.5
# Release 1.2's layout, rebuilt and held to its digest, then the revision's
# flow, recovery and hand-off views, with its abstract held to release
# 1.2's. The three sign-off runs, of the closed and recovered layouts and of
# the recovered one on the mask workload, then go side by side, and the
# project's own checks on both layouts follow. The rules of the earlier
# releases stay as they were.
.PHONY: signoff-release-1.5 lp-signoff-closed lp-signoff-recovered lp-signoff-mask

signoff-release-1.5:
	$(MAKE) -j1 lp-reference lp-reference-fails
	$(MAKE) -j1 lp-src mask-src
	$(MAKE) -j1 handoff check-abstract check-abstract-fails GRADE=lp
	$(MAKE) -j3 --output-sync=target lp-signoff-closed lp-signoff-recovered lp-signoff-mask
	$(MAKE) -j1 level-checks GRADE=lp
	$(MAKE) -j1 lp-power

lp-signoff-closed:
	signoff run signoff/$(TOP)_lp.toml $(SIGNOFF_ARGS)

lp-signoff-recovered:
	signoff run signoff/$(TOP)_lp_recovered.toml $(SIGNOFF_ARGS)

lp-signoff-mask:
	signoff run signoff/$(TOP)_lp_mask.toml $(SIGNOFF_ARGS)

# Memory BIST revision (release 1.6, mended in release 1.7)
# Release 1.6's source is release 1.5's with eco/mbist.patch, which adds the
# BIST, and its tests come in eco/mbist_tests.patch, which may only add
# lines, to the testbench and to a copy of the memory model that plants
# faults. Both are applied to a copy in build/mbist/released, which must
# differ from release 1.5's by exactly the two patches. Release 1.7 then
# mends the reset synchronizer with eco/reset_sync.patch and its test in
# eco/reset_pulse_tests.patch, in build/mbist/src, which must differ from
# release 1.6's by exactly those two.
MBIST_DIR         := build/mbist
MBIST_PATCH       := eco/mbist.patch
MBIST_TESTS_PATCH := eco/mbist_tests.patch
MBIST_BASE        := $(MBIST_DIR)/base
MBIST_RELEASED    := $(MBIST_DIR)/released
MBIST_MEND_TESTS  := eco/reset_pulse_tests.patch

.PHONY: mbist-src mbist-src-check mbist-src-fails

$(MBIST_DIR)/stamps/src.sum: FORCE
	$(call stamp,$(MBIST_PATCH) $(MBIST_TESTS_PATCH) $(RESET_PATCH) $(MBIST_MEND_TESTS) tb/models/fakeram_256x64.sv,)

$(MBIST_SRC)/applied: $(MBIST_DIR)/stamps/src.sum $(LP_SRC)/applied
	rm -rf $(MBIST_SRC) $(MBIST_BASE) $(MBIST_RELEASED)
	mkdir -p $(MBIST_BASE)/tb/models
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(MBIST_BASE)/
	cp tb/models/fakeram_256x64.sv $(MBIST_BASE)/tb/models/
	cp -r $(MBIST_BASE) $(MBIST_RELEASED)
	patch -p1 -s -d $(MBIST_RELEASED) < $(MBIST_PATCH)
	$(call adds_only_check,$(MBIST_TESTS_PATCH))
	patch -p1 -s -d $(MBIST_RELEASED) < $(MBIST_TESTS_PATCH)
	cat $(MBIST_PATCH) $(MBIST_TESTS_PATCH) > $(MBIST_DIR)/patches.diff
	$(call patch_only_check,$(MBIST_RELEASED),$(MBIST_BASE),$(MBIST_DIR)/patches.diff)
	cp -r $(MBIST_RELEASED) $(MBIST_SRC)
	patch -p1 -s -d $(MBIST_SRC) < $(RESET_PATCH)
	$(call adds_only_check,$(MBIST_MEND_TESTS))
	patch -p1 -s -d $(MBIST_SRC) < $(MBIST_MEND_TESTS)
	cat $(RESET_PATCH) $(MBIST_MEND_TESTS) > $(MBIST_DIR)/mend.diff
	$(call patch_only_check,$(MBIST_SRC),$(MBIST_RELEASED),$(MBIST_DIR)/mend.diff)
	touch $@

mbist-src: $(MBIST_SRC)/applied

# The copy must fail its check on one more change than the patches, here a
# blank line in the controller.
MBIST_SRC_BAD := $(MBIST_DIR)/src_fails

mbist-src-check:
	$(call patch_only_check,$(MBIST_SRC_CHECK),$(MBIST_RELEASED),$(MBIST_DIR)/mend.diff)

mbist-src-fails: $(MBIST_SRC)/applied
	rm -rf $(MBIST_SRC_BAD)
	mkdir -p $(MBIST_SRC_BAD)
	cp -r $(MBIST_SRC) $(MBIST_SRC_BAD)/src
	sed -i '1a\\' $(MBIST_SRC_BAD)/src/rtl/hb_mbist.sv
	status=0; $(MAKE) --no-print-directory mbist-src-check MBIST_SRC_CHECK=$(MBIST_SRC_BAD)/src \
	  > $(MBIST_SRC_BAD)/check.log 2>&1 || status=$$?; cat $(MBIST_SRC_BAD)/check.log; test $$status -ne 0
	grep -q "in more than $(MBIST_DIR)/mend.diff" $(MBIST_SRC_BAD)/check.log

# The reset pulse run must fail on release 1.6's source with the test
# alone, whose reset synchronizer raises both handshakes for a cycle after a
# pulse with no clk edge in it.
MBIST_PULSE_BAD := $(MBIST_DIR)/reset_pulse_fails
RESET_PULSE_RUN := +test=order +then_reset_pulse +period_ns=0.889

# $(1) is a run's log
define reset_pulse_failed
	grep 'BENCH FAIL' $(1) | head -6 || true
	if $(call lp_bench_passed,$(1)); then echo "the reset pulse run passed on the unmended synchronizer"; exit 1; fi
	grep -q 'pulse 0: edge_tready rose before RUN was set' $(1)
	grep -q 'pulse 0: pix_tvalid rose before RUN was set' $(1)
endef

.PHONY: mbist-reset-pulse-fails

mbist-reset-pulse-fails: $(MBIST_SRC)/applied
	rm -rf $(MBIST_PULSE_BAD)
	mkdir -p $(MBIST_PULSE_BAD)
	cp -r $(MBIST_RELEASED) $(MBIST_PULSE_BAD)/src
	patch -p1 -s -d $(MBIST_PULSE_BAD)/src < $(MBIST_MEND_TESTS)
	cmp -s $(MBIST_PULSE_BAD)/src/tb/halfbeak_tb.sv $(MBIST_SRC)/tb/halfbeak_tb.sv
	! cmp -s $(MBIST_PULSE_BAD)/src/rtl/hb_reset_sync.sv $(MBIST_SRC)/rtl/hb_reset_sync.sv
	$(call MBIST_T_BUILD,$(MBIST_PULSE_BAD),$(MBIST_PULSE_BAD)/src)
	$(MBIST_PULSE_BAD)/obj/halfbeak_tb $(RESET_PULSE_RUN) > $(MBIST_PULSE_BAD)/run.log 2>&1 || true
	$(call reset_pulse_failed,$(MBIST_PULSE_BAD)/run.log)

# The reset simulation must fail on a copy of the RTL whose BIST results
# (the third reset branch of the controller) have no reset, through an
# unknown MBIST_STATUS.
MBIST_XSIM_BAD := $(MBIST_DIR)/reset_xsim_fails

.PHONY: reset-xsim-mbist-fails

reset-xsim-mbist-fails: $(MBIST_SRC)/applied
	rm -rf $(MBIST_XSIM_BAD)
	mkdir -p $(MBIST_XSIM_BAD)
	cp -r $(MBIST_SRC)/rtl $(MBIST_XSIM_BAD)/rtl
	awk '/if \(!rst_n\) begin/ && ++branch == 3 { sub(/!rst_n/, "1'"'"'b0") } { print }' $(MBIST_SRC)/rtl/hb_mbist.sv \
	  > $(MBIST_XSIM_BAD)/rtl/hb_mbist.sv
	! cmp -s $(MBIST_SRC)/rtl/hb_mbist.sv $(MBIST_XSIM_BAD)/rtl/hb_mbist.sv
	python3 -c 'import json, sys; d = json.load(open("design_mbist.json")); \
	  d["files"] = [f.replace("$(MBIST_SRC)/", "$(MBIST_XSIM_BAD)/") for f in d["files"]]; json.dump(d, sys.stdout)' \
	  > $(MBIST_XSIM_BAD)/design.json
	status=0; python3 scripts/reset_xsim.py rtl --design $(MBIST_XSIM_BAD)/design.json --simulator "$(SIMULATE)" \
	  --out $(MBIST_XSIM_BAD) > $(MBIST_XSIM_BAD)/check.log || status=$$?; cat $(MBIST_XSIM_BAD)/check.log; test $$status -eq 1
	grep -q '^rtl: MBIST_STATUS reads [0-9a-fA-F]*[xXzZ]' $(MBIST_XSIM_BAD)/check.log

# Release 1.5's layout
# The revision is a drop-in for the layout that release 1.5 handed off,
# rebuilt from committed files (release 1.2's layout first, then the
# lower-power revision's flow and recovery) and held to the digest of
# release 1.5's release run.
MBIST_REFERENCE_DEF := build/lp/flow/final_recovered/$(TOP).def
MBIST_DIGESTS       := eco/release_1.5.sha256
MBIST_REFERENCE_BAD := $(MBIST_DIR)/reference_fails

.PHONY: mbist-reference mbist-reference-fails

mbist-reference:
	$(MAKE) -j1 lp-reference
	$(MAKE) -j1 lp-src mask-src
	$(MAKE) -j1 recover GRADE=lp
	python3 scripts/release_digests.py $(MBIST_DIGESTS) $(MBIST_REFERENCE_DEF)

# The check must fail on a copy of that layout with one pin moved.
mbist-reference-fails:
	rm -rf $(MBIST_REFERENCE_BAD)
	mkdir -p $(MBIST_REFERENCE_BAD)
	awk '/^ *- pix_tlast / { pin = 1 } pin && /\+ (FIXED|PLACED) \(/ && !done { sub(/\( [0-9]+/, "&0"); done = 1 } { print }' \
	  $(MBIST_REFERENCE_DEF) > $(MBIST_REFERENCE_BAD)/$(TOP).def
	! cmp -s $(MBIST_REFERENCE_DEF) $(MBIST_REFERENCE_BAD)/$(TOP).def
	status=0; python3 scripts/release_digests.py $(MBIST_DIGESTS) $(MBIST_REFERENCE_DEF)=$(MBIST_REFERENCE_BAD)/$(TOP).def \
	  > $(MBIST_REFERENCE_BAD)/check.log || status=$$?; cat $(MBIST_REFERENCE_BAD)/check.log; test $$status -eq 1
	grep -q '^FAIL $(MBIST_REFERENCE_DEF): .* is not the release' $(MBIST_REFERENCE_BAD)/check.log

# Power of the revision on its three workloads, by group, unit and macro,
# from the sign-off runs of its handed-off layout
.PHONY: mbist-power

mbist-power:
	$(POWER_BREAKDOWN) --signoff build/signoff/$(TOP)_mbist_recovered --netlist $(MBIST_DIR)/flow/results/asap7/$(TOP)/recovered/6_final.v \
	  --title "Release 1.6, sustained workload" --out $(MBIST_DIR)/power_workload.txt
	$(POWER_BREAKDOWN) --signoff build/signoff/$(TOP)_mbist_mask --netlist $(MBIST_DIR)/flow/results/asap7/$(TOP)/recovered/6_final.v \
	  --title "Release 1.6, mask workload" --out $(MBIST_DIR)/power_mask.txt
	$(POWER_BREAKDOWN) --signoff build/signoff/$(TOP)_mbist_test --netlist $(MBIST_DIR)/flow/results/asap7/$(TOP)/recovered/6_final.v \
	  --title "Release 1.6, memory test, table phase" --out $(MBIST_DIR)/power_test.txt

# Power of the memory test's other phases
# Sign-off judges the table phase; the edge buffers' phase and the whole
# fault-free test are measured by the power check alone, over windows that
# the bench's fixed schedule gives, and broken down as the table phase is.
.PHONY: mbist-phase-power

mbist-phase-power:
	signoff run signoff/$(TOP)_mbist_test_buffers.toml --only power --out $(MBIST_DIR)/phase_buffers
	signoff run signoff/$(TOP)_mbist_test_whole.toml --only power --out $(MBIST_DIR)/phase_whole
	$(POWER_BREAKDOWN) --signoff $(MBIST_DIR)/phase_buffers --netlist $(MBIST_DIR)/flow/results/asap7/$(TOP)/recovered/6_final.v \
	  --title "Release 1.6, memory test, edge buffers' phase" --out $(MBIST_DIR)/power_test_buffers.txt
	$(POWER_BREAKDOWN) --signoff $(MBIST_DIR)/phase_whole --netlist $(MBIST_DIR)/flow/results/asap7/$(TOP)/recovered/6_final.v \
	  --title "Release 1.6, memory test, whole test" --out $(MBIST_DIR)/power_test_whole.txt

# Sign-off of the four-lane engine (release 1.7)
# Release 1.5's layout, rebuilt and held to its digest, then the revision's
# flow, recovery and hand-off views, with its abstract held to release
# 1.5's. The four sign-off runs, of the closed and recovered layouts and of
# the recovered one on the mask workload and on the memory test, then go
# two at a time (four side by side outgrew the machine's 47 GB and were
# killed), and the project's own checks on both layouts follow.
.PHONY: signoff-release-1.7 signoff-mbist mbist-signoff-closed mbist-signoff-recovered mbist-signoff-mask mbist-signoff-test

# Release 1.7 hands over both engines, signed off one after the other
signoff-release-1.7:
	$(MAKE) -j1 signoff-mbist
	$(MAKE) -j1 signoff-l3

signoff-mbist:
	$(MAKE) -j1 mbist-reference mbist-reference-fails
	$(MAKE) -j1 mbist-src mbist-reset-pulse-fails
	$(MAKE) -j1 handoff check-abstract check-abstract-fails GRADE=mbist
	$(MAKE) -j2 --output-sync=target mbist-signoff-closed mbist-signoff-recovered mbist-signoff-mask mbist-signoff-test
	$(MAKE) -j1 level-checks GRADE=mbist
	$(MAKE) -j1 mbist-power

mbist-signoff-closed:
	signoff run signoff/$(TOP)_mbist.toml $(SIGNOFF_ARGS)

mbist-signoff-recovered:
	signoff run signoff/$(TOP)_mbist_recovered.toml $(SIGNOFF_ARGS)

mbist-signoff-mask:
	signoff run signoff/$(TOP)_mbist_mask.toml $(SIGNOFF_ARGS)

mbist-signoff-test:
	signoff run signoff/$(TOP)_mbist_test.toml $(SIGNOFF_ARGS)

-include make/mbist_bench.mk
