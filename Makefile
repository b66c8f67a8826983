# Halfbeak-REND engine: synthesis, floorplan and placement, with their checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP       := halfbeak
LANES     ?= 4
NUM_CORES ?= 4

# Speed grade
# The 1.125 GHz grade builds in build/, and GRADE=fast, the 1.25 GHz grade,
# in build/fast/, from the same RTL. Each grade has its own constraints,
# flow settings and sign-off level.
GRADE     ?=
LEVEL     := $(TOP)$(if $(GRADE),_$(GRADE))
BUILD     := build$(if $(GRADE),/$(GRADE))
FLOW_CONFIG   := flow/config$(if $(GRADE),_$(GRADE)).mk
FLOW_SETTINGS := flow/config.mk $(if $(GRADE),$(FLOW_CONFIG))
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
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

.PHONY: all synth floorplan place check-floorplan check-floorplan-fails check-dropin-fails equivalence early picture ci-flow clean-flow FORCE \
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
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_SETTINGS) flow/floorplan.tcl flow/scan_swap.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/floorplan_checks.tcl tools/tools.mk \
  $(if $(GRADE),$(FLOORPLAN_SOURCE) flow/floorplan_dropin.tcl flow/dropin_checks.tcl)

# A speed grade is a drop-in for the released layout: its floorplan is
# read from the closed layout of the 1.125 GHz grade, which must be built
# first. CI, which has no closed layout, reads the placed one; the two hold
# the same outline, rows, keep-out, pins, macros and grid.
DROPIN_REFERENCE ?= build/flow/final/$(TOP).def
FLOORPLAN_SOURCE := $(BUILD)/floorplan_source.tcl

$(FLOORPLAN_SOURCE): FORCE
	@test -s $(DROPIN_REFERENCE) || { echo "No released layout $(DROPIN_REFERENCE): build the 1.125 GHz grade first"; exit 1; }
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) REFERENCE_DEF=$(DROPIN_REFERENCE) SOURCE_FILE=$@.new \
	  $(PNR_SCRIPT) flow/dropin_source.tcl > $(@D)/floorplan_source.log 2>&1 || { tail -20 $(@D)/floorplan_source.log; exit 1; }
	tail -1 $(@D)/floorplan_source.log
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.sum: FORCE | $(SYNTH_NETLIST) $(if $(GRADE),$(FLOORPLAN_SOURCE))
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
  --chains $(SCAN_CHAINS) --settings $(FLOW_SETTINGS) $(if $(GRADE),--reference $(DROPIN_REFERENCE))

check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN)

# The check must fail on the bad settings kept with the tests.
check-floorplan-fails: $(PLACED_DEF)
	status=0; $(CHECK_FLOORPLAN:$(FLOW_CONFIG)=tests/cases/floorplan_routing_layers.mk) || status=$$?; \
	  test $$status -eq 1
ifneq ($(GRADE),)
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

# Specification checks, testbench, coverage and mutants, in a folder of their own
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff_bench

# The same bench on an engine of three lanes
bench-lanes3:
	tb/lanes3.sh

# What CI runs on every landing
# The 1.25 GHz grade follows the 1.125 GHz one through placement, with the
# released floorplan read from the placed layout of the latter.
ci: model-test bench ci-flow
	$(MAKE) ci-flow GRADE=fast DROPIN_REFERENCE=$(PLACED_DEF)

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
CTS_INPUTS = $(PLACED_DEF) $(SDC_FILES) $(FLOW_SETTINGS) flow/cts.tcl flow/cts_repair.tcl tools/tools.mk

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
	  $(FLOW_SETTINGS) flow/write_def.tcl signoff/$(LEVEL).toml signoff/$(TOP)_design.toml signoff/$(LEVEL)_modes.toml tools/tools.mk,\
	  SETUP=$(RECOVERY_SETUP_MARGIN) HOLD=$(RECOVERY_HOLD_MARGIN) BACKEND_CORES=$(BACKEND_CORES))

$(RECOVERED_GDS): $(STAMPS)/recover.sum
	rm -rf $(RECOVER_DIR) $(RECOVERED_RESULTS) $(RECOVERED_DIR)
	mkdir -p $(RECOVER_DIR) $(RECOVERED_RESULTS)
	signoff run signoff/$(LEVEL).toml --only parasitics --out $(RECOVER_DIR)/closed
	PLATFORM_DIR=$(PLATFORM_DIR) ODB_FILE=$(FINAL_ODB) SPEF_DIR=$(RECOVER_DIR)/closed/parasitics SDC_DIR=constraints SDC_PREFIX=$(LEVEL) \
	  SETUP_SLACK_MARGIN=$(RECOVERY_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(RECOVERY_HOLD_MARGIN) \
	  RECORD_FILE=$(RECOVERY_RECORD) OUTPUT_ODB=$(RECOVERED_RESULTS)/6_1_fill.odb \
	  $(PNR_SCRIPT) eco/recover_leakage.tcl > $(RECOVER_DIR)/recover.log 2>&1 \
	  || { tail -20 $(RECOVER_DIR)/recover.log; exit 1; }
	grep -E '^(Start:|Candidates:|Swapped )' $(RECOVER_DIR)/recover.log
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(RECOVERED_RESULTS)/
	$(BACKEND_MAKE) FLOW_VARIANT=recovered do-6_final.sdc do-6_report do-gds
	mkdir -p $(RECOVERED_DIR)
	ODB_FILE=$(RECOVERED_ODB) DEF_FILE=$(RECOVERED_DEF) $(PNR_SCRIPT) flow/write_def.tcl
	cp $(RECOVERED_RESULTS)/6_final.gds $(RECOVERED_GDS)

recover: $(RECOVERED_GDS)

# Sign-off
# Both grades, the 1.125 GHz one first, as the 1.25 GHz grade takes its
# floorplan from it. In each, the closed layout first, then the recovered
# one with its hand-off views, each followed by the project's own checks on
# its routed netlist. A grade's placed layout is held to the released
# floorplan again, and its abstract to the released one.
SIGNOFF_ARGS ?=

.PHONY: signoff-level

signoff:
	$(MAKE) signoff-level GRADE=
	$(MAKE) signoff-level GRADE=fast

signoff-level: $(FINAL_GDS)
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_ARGS)
ifneq ($(GRADE),)
	$(MAKE) check-floorplan check-floorplan-fails
endif
	$(MAKE) checks CHECK_NETLIST=$(RESULTS)/6_final.v CHECK_DEF=$(RESULTS)/6_final.def \
	  CHECK_SPEF=$(RESULTS)/6_final.spef CHECKS_DIR=$(BUILD)/checks/closed
	$(MAKE) handoff
ifneq ($(GRADE),)
	$(MAKE) check-abstract check-abstract-fails
endif
	signoff run signoff/$(LEVEL)_recovered.toml $(SIGNOFF_ARGS)
	$(MAKE) checks CHECK_NETLIST=$(RECOVERED_RESULTS)/6_final.v CHECK_DEF=$(RECOVERED_RESULTS)/6_final.def \
	  CHECK_SPEF=$(RECOVERED_RESULTS)/6_final.spef CHECKS_DIR=$(BUILD)/checks/recovered

# Timing and electrical checks only, between layouts
signoff-timing: $(FINAL_GDS)
	signoff run signoff/$(LEVEL).toml --only slack,electrical --out $(BUILD)/signoff_timing

# Picture of the routed layout
ROUTED_PICTURE := doc/$(LEVEL)_routed.png

$(ROUTED_PICTURE): $(FINAL_GDS) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DEF) PICTURE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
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
$(HANDOFF_LEAKAGE): $(STAMPS)/handoff.sum
	mkdir -p $(@D) $(HANDOFF_LOGS)
	for stage in closed recovered; do \
	  def=$$([ $$stage = closed ] && echo $(RESULTS)/6_final.def || echo $(RECOVERED_RESULTS)/6_final.def); \
	  DEF_FILE=$$def LEAKAGE_REPORT=$(HANDOFF_LOGS)/leakage_$$stage.txt $(CHECK_OPENROAD) scripts/leakage_report.tcl \
	    > $(HANDOFF_LOGS)/leakage_$$stage.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/leakage_$$stage.log; exit 1; }; \
	done
	{ echo "# Closed layout"; cat $(HANDOFF_LOGS)/leakage_closed.txt; echo; \
	  echo "# Recovered layout (hand-off)"; cat $(HANDOFF_LOGS)/leakage_recovered.txt; } > $@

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

# A speed grade's abstract must have the released outline and pins.
RELEASED_LEF := views/$(TOP).lef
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

.PHONY: checks scan-flush scan-flush-fails reset-xsim reset-xsim-fails vt-mix vt-mix-fails leakage clock-report \
  worst-paths worst-paths-fails register-report register-report-fails hold-buffers hold-buffers-fails

checks: scan-flush scan-flush-fails reset-xsim reset-xsim-fails vt-mix vt-mix-fails leakage clock-report \
  register-report register-report-fails hold-buffers hold-buffers-fails

$(PLACED_NETLIST): $(PLACED_DEF) scripts/def_netlist.tcl scripts/kit_views.tcl
	mkdir -p $(@D)
	DEF_FILE=$(PLACED_DEF) NETLIST_FILE=$@ $(CHECK_OPENROAD) scripts/def_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Scan shift through every chain, against the chain list of the stitch step
scan-flush: $(CHECK_NETLIST) $(SCAN_CHAINS)
	python3 scripts/scan_flush.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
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
	status=0; python3 scripts/scan_flush.py --netlist $(CHECK_NETLIST) --chains $(SCAN_FLUSH_BAD)/scan_chains.tsv \
	  --simulator "$(SIMULATE)" --out $(SCAN_FLUSH_BAD) > $(SCAN_FLUSH_BAD)/check.log || status=$$?; \
	  cat $(SCAN_FLUSH_BAD)/check.log; test $$status -eq 1
	grep -q '^FAIL chain 3 position 200 ' $(SCAN_FLUSH_BAD)/check.log

# Control outputs known after both resets, from an unknown start
reset-xsim: $(SYNTH_NETLIST) $(CHECK_NETLIST)
	python3 scripts/reset_xsim.py rtl $(SYNTH_NETLIST) $(CHECK_NETLIST) \
	  --simulator "$(SIMULATE)" --out $(CHECKS_DIR)/reset_xsim

# The same run must fail on a netlist whose core reset input is tied off.
RESET_XSIM_BAD := $(CHECKS_DIR)/reset_xsim_fails

reset-xsim-fails: $(SYNTH_NETLIST)
	mkdir -p $(RESET_XSIM_BAD)
	sed "s/(rst_n)/(1'b1)/g" $(SYNTH_NETLIST) > $(RESET_XSIM_BAD)/$(TOP)_no_core_reset.v
	! cmp -s $(SYNTH_NETLIST) $(RESET_XSIM_BAD)/$(TOP)_no_core_reset.v
	status=0; python3 scripts/reset_xsim.py $(RESET_XSIM_BAD)/$(TOP)_no_core_reset.v \
	  --simulator "$(SIMULATE)" --out $(RESET_XSIM_BAD) > $(RESET_XSIM_BAD)/check.log || status=$$?; \
	  cat $(RESET_XSIM_BAD)/check.log; test $$status -eq 1
	grep -q 'pix_tvalid  *unknown' $(RESET_XSIM_BAD)/check.log

# Vt mix of the standard cells
vt-mix: $(CHECK_NETLIST)
	python3 scripts/vt_mix.py $(CHECK_NETLIST)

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
	  CORNER=$$corner DEF_FILE=$(CHECK_DEF) SPEF_FILE=$(CHECK_SPEF) SDC_FILE=$(SDC) CLOCK_REPORT=$$report.txt \
	    $(CHECK_OPENROAD) scripts/clock_report.tcl > $$report.log 2>&1 || { tail -20 $$report.log; exit 1; }; \
	  cat $$report.txt; \
	done

# Clock gating and scan coverage of every flop, each exception with its reason
REGISTER_REPORT = $(CHECKS_DIR)/registers_$(basename $(notdir $(CHECK_DEF))).txt
REGISTER_CHECK  = DEF_FILE=$(CHECK_DEF) SCAN_CHAINS=$(SCAN_CHAINS) $(CHECK_OPENROAD) scripts/register_report.tcl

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
hold-buffers-fails: $(SYNTH_NETLIST)
	mkdir -p $(CHECKS_DIR)
	status=0; $(HOLD_BUFFERS) $(SYNTH_NETLIST) > $(CHECKS_DIR)/hold_buffers_fails.log || status=$$?; \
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
