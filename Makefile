SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDEXPANSION:

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
BUILD := build
PYTHON ?= /usr/bin/python3

include flow/asap7.mk
include tools/tools.mk

# Parasitics of the final layouts are extracted by OpenROAD, as sign-off extracts them. On the routed top the
# router's own extraction made the north clock feed 43 ps faster than sign-off's.
extract = openroad -exit -no_splash -threads 1

# The RTL, bench, model and cases of release 1.0 stay as they are. Each later change to them is a patch in eco/, and
# the flow builds from the copy in build/src to which every patch is applied in order. The copy is made again whenever
# a patch or a frozen file changes, and the target fails when a patch does not apply exactly.
SRC := $(BUILD)/src
RTL_DIR := $(SRC)/rtl
SOURCE_PATCHES := eco/rtl.patch eco/tests.patch eco/mends.patch eco/mends_tests.patch
FROZEN_SOURCES := $(wildcard rtl/*.sv) $(shell find tb model tests -type f 2>/dev/null)
RTL := $(addprefix $(RTL_DIR)/,$(notdir $(wildcard rtl/*.sv)))

.PHONY: src
src: $(SRC)/applied

$(SRC)/inputs.sha256: $(SOURCE_PATCHES) $(FROZEN_SOURCES) FORCE
	@$(call content_stamp,$@,$(SOURCE_PATCHES) $(FROZEN_SOURCES))

$(SRC)/applied: $(SRC)/inputs.sha256
	rm -rf $(SRC)/rtl $(SRC)/tb $(SRC)/model $(SRC)/tests $@
	cp -r rtl tb model tests $(SRC)/
	for patch in $(SOURCE_PATCHES); do \
	  patch -d $(SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet < $$patch \
	    || { echo "src: $$patch does not apply to the frozen files"; exit 1; }; \
	done
	touch $@

$(RTL): $(SRC)/applied
	@test -f $@

# $(call content_stamp,STAMP,FILES,ACTION): STAMP holds the sha256 of FILES. It is written, after ACTION, only when
# that changes, so that what depends on it is redone when its inputs' content changes, not their dates.
define content_stamp
mkdir -p $(dir $(1))
sha256sum $(sort $(2)) > $(1).new
if cmp -s $(1).new $(1); then rm $(1).new; else $(or $(3),true); mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

.PHONY: synth-slice place-slice synth-top ci-flow check-floorplan timing-slice equiv-slice image-slice early-slice congestion-slice

# slice synthesis
SLICE_SYNTH := $(BUILD)/fpb_slice/synth
SLICE_NETLIST := $(SLICE_SYNTH)/fpb_slice.v
SLICE_SOURCES ?= $(RTL_DIR)/fpb_pkg.sv $(RTL_DIR)/fpb_slice.sv
SLICE_SDC := constraints/fpb_slice.func.sdc

SLICE_SYNTH_INPUTS := $(RTL) $(SLICE_SOURCES) $(SLICE_SDC) $(TOOLS_DIR)/synth.tcl flow/asap7.mk

synth-slice: $(SLICE_NETLIST)

$(SLICE_SYNTH)/inputs.sha256: $(SLICE_SYNTH_INPUTS) FORCE
	$(call content_stamp,$@,$(SLICE_SYNTH_INPUTS))

$(SLICE_NETLIST): $(SLICE_SYNTH)/inputs.sha256
	$(call synthesize,fpb_slice,$(SLICE_SOURCES),$(SLICE_SDC),$(SLICE_SYNTH),,\
	  $(ASAP7_SLOW_LIBS) $(call macro_lib,fakeram_256x128),\
	  $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lef,fakeram_256x128))

# top synthesis, with the slice as a black box
TOP_SYNTH := $(BUILD)/fpb_top/synth
TOP_NETLIST := $(TOP_SYNTH)/fpb_top.v
TOP_SDC := constraints/fpb_top.func.sdc

TOP_SYNTH_INPUTS := $(RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl flow/asap7.mk

synth-top: $(TOP_NETLIST)

$(TOP_SYNTH)/inputs.sha256: $(TOP_SYNTH_INPUTS) FORCE
	$(call content_stamp,$@,$(TOP_SYNTH_INPUTS))

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha256
	$(call synthesize,fpb_top,$(RTL_DIR)/fpb_pkg.sv $(RTL_DIR)/fpb_top.sv,$(TOP_SDC),$(TOP_SYNTH),fpb_slice,\
	  $(ASAP7_SLOW_LIBS) $(call macro_lib,fakeram_256x128) $(call macro_lib,fakeram7_2048x39),\
	  $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lef,fakeram_256x128) $(call macro_lef,fakeram7_2048x39))

# fast-corner copy of the SRAM view
FAST_SRAM_LIB := $(BUILD)/flow/lib/fakeram_256x128_fast.lib

$(BUILD)/flow/lib/%_fast.lib: $(ASAP7_LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed 's/^library( *$* *)/library($*_fast)/' $< > $@

# slice layout through placement
SLICE_WORK := $(abspath $(BUILD)/fpb_slice/orfs)
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/fpb_slice/base
SLICE_PLACE := $(BUILD)/fpb_slice/place
SLICE_CONFIG := flow/fpb_slice/config.mk

# A stage reruns, with all after it, when the content of its netlist, constraints, scripts or cell lists changes: its
# stamp then takes its saved database away. The stock flow is told that these inputs are old, so that their dates
# alone redo nothing there.
SLICE_STAGE_INPUTS_1_synth := $(SLICE_NETLIST) $(wildcard constraints/fpb_slice.*.sdc)
SLICE_STAGE_INPUTS_2_1_floorplan := $(SLICE_CONFIG) flow/asap7.mk flow/scripts/core_size.tcl flow/scripts/scan_swap.tcl
SLICE_STAGE_INPUTS_2_2_floorplan_macro := flow/scripts/macro_place.tcl
SLICE_STAGE_INPUTS_2_3_floorplan_tapcell := flow/scripts/tapcell.tcl
SLICE_STAGE_INPUTS_2_4_floorplan_pdn := flow/scripts/pdn.tcl
SLICE_STAGE_INPUTS_3_1_place_gp_skip_io := flow/scripts/scan_stitch.tcl
SLICE_STAGE_INPUTS_3_2_place_iop := flow/scripts/pins.tcl
SLICE_STAGE_INPUTS_3_3_place_gp := flow/scripts/tie_ports.tcl
SLICE_STAGES := $(patsubst SLICE_STAGE_INPUTS_%,%,$(filter SLICE_STAGE_INPUTS_%,$(.VARIABLES)))
SLICE_STAGE_FILES := $(sort $(foreach stage,$(SLICE_STAGES),$(SLICE_STAGE_INPUTS_$(stage))))

ORFS_SLICE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) \
  WORK_HOME=$(SLICE_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
  SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST)) FAST_SRAM_LIBS=$(abspath $(FAST_SRAM_LIB)) $(ORFS_TOOL_VARS) \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc $(addprefix -o ,$(abspath $(SLICE_STAGE_FILES)))

$(SLICE_WORK)/stamps/%: $$(SLICE_STAGE_INPUTS_$$*) FORCE
	$(call content_stamp,$@,$(SLICE_STAGE_INPUTS_$*),mkdir -p $(SLICE_RESULTS) && rm -f $(SLICE_RESULTS)/$*.odb)

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_WORK)/stamps/1_synth
	mkdir -p $(@D)
	cp $(SLICE_NETLIST) $@

# The flow reads the constraints through this one line, so that they find their neighbours.
$(SLICE_RESULTS)/1_2_yosys.sdc: $(SLICE_WORK)/stamps/1_synth
	mkdir -p $(@D)
	echo "source $(abspath constraints/fpb_slice.flow.sdc)" > $@

# the exports and checks after the stock flow
$(SLICE_WORK)/stamps/export: flow/scripts/write_def.tcl flow/scripts/check_placed.tcl FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^))

place-slice: $(SLICE_PLACE)/fpb_slice.def $(SLICE_PLACE)/timing.txt

SLICE_SLOW_LIBS = $(ASAP7_SLOW_LIBS) $(call macro_lib,fakeram_256x128)
SLICE_FAST_LIBS = $(ASAP7_FAST_LIBS) $(abspath $(FAST_SRAM_LIB))
SLICE_TYPICAL_LIBS = $(ASAP7_TYPICAL_LIBS) $(call macro_lib,fakeram_256x128)
SLICE_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lef,fakeram_256x128)

# Each saved stage is also written as DEF and netlist. The placed design must then pass, in both modes, the checks
# for unconstrained endpoints, queries that match nothing, macros out of place and supply pins left open.
$(SLICE_PLACE)/fpb_slice.def: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(FAST_SRAM_LIB) \
    $(addprefix $(SLICE_WORK)/stamps/,$(SLICE_STAGES) export)
	$(ORFS_SLICE) place
	mkdir -p $(@D)
	for stage in 2_floorplan 3_3_place_gp 3_place; do \
	  ODB=$(SLICE_RESULTS)/$$stage.odb DEF=$(SLICE_PLACE)/$$stage.def VERILOG=$(SLICE_PLACE)/$$stage.v \
	    $(layout) flow/scripts/write_def.tcl > $(SLICE_PLACE)/$$stage.log; \
	done
	cp $(SLICE_RESULTS)/scan_chains.txt $(SLICE_PLACE)/
	for mode in func shift; do \
	  mkdir -p $(SLICE_PLACE)/check_$$mode; \
	  SLOW_LIBS='$(SLICE_SLOW_LIBS)' FAST_LIBS='$(SLICE_FAST_LIBS)' ODB=$(SLICE_RESULTS)/3_place.odb \
	    SDC=constraints/fpb_slice.$$mode.sdc REPORT_DIR=$(SLICE_PLACE)/check_$$mode \
	    $(layout) flow/scripts/check_placed.tcl > $(SLICE_PLACE)/check_$$mode.log \
	    || { grep -E '^(FAULT|check_placed)' $(SLICE_PLACE)/check_$$mode.log; exit 1; }; \
	done
	cp $(SLICE_PLACE)/3_place.v $(SLICE_PLACE)/fpb_slice.v
	cp $(SLICE_PLACE)/3_place.def $@

# placed timing at SS and hold into the SRAMs at FF, in the functional mode
$(SLICE_PLACE)/timing.txt: $(SLICE_PLACE)/fpb_slice.def flow/scripts/placed_timing.tcl
	SLOW_LIBS='$(SLICE_SLOW_LIBS)' FAST_LIBS='$(SLICE_FAST_LIBS)' ODB=$(SLICE_RESULTS)/3_place.odb \
	  SDC=constraints/fpb_slice.func.sdc PLATFORM_DIR=$(PLATFORM_DIR) PATHS=$(SLICE_PLACE)/timing_paths.txt \
	  $(layout) flow/scripts/placed_timing.tcl > $(SLICE_PLACE)/timing.log
	grep -E '^(setup|hold)' $(SLICE_PLACE)/timing.log > $@
	cat $@

timing-slice: $(SLICE_PLACE)/timing.txt

# global routing congestion of the placed slice
congestion-slice: $(SLICE_PLACE)/congestion.rpt

$(SLICE_PLACE)/congestion.rpt: $(SLICE_PLACE)/fpb_slice.def flow/scripts/congestion.tcl
	ODB=$(SLICE_RESULTS)/3_place.odb MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 REPORT=$@ \
	  $(layout) -threads $(THREADS) flow/scripts/congestion.tcl > $(SLICE_PLACE)/congestion.log
	grep -A10 'Final congestion report' $(SLICE_PLACE)/congestion.log

# equivalence of the placed netlist with the RTL
SLICE_EQUIV := $(BUILD)/fpb_slice/equiv

equiv-slice: $(SLICE_EQUIV)/passed

$(SLICE_EQUIV)/passed: $(SLICE_PLACE)/fpb_slice.def
	$(call equivalence,fpb_slice,$(SLICE_NETLIST),$(SLICE_SYNTH)/stages,$(SLICE_PLACE)/fpb_slice.v,$(SLICE_EQUIV),\
	  $(SLICE_SOURCES),$(SLICE_SLOW_LIBS))
	touch $@

# floorplan and scan targets on the placed design
check-floorplan: $(SLICE_PLACE)/fpb_slice.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config $(SLICE_CONFIG) --lef $(ASAP7_CELL_LEFS) \
	  $(call macro_lef,fakeram_256x128)

# sign-off's early checks of constraints and taps on the placed slice
early-slice: $(SLICE_PLACE)/fpb_slice.def
	signoff run signoff/fpb_slice.toml --early $<

# picture of the placed slice
image-slice: $(SLICE_PLACE)/fpb_slice.png

$(SLICE_PLACE)/fpb_slice.png: $(SLICE_PLACE)/fpb_slice.def
	QT_QPA_PLATFORM=offscreen LEFS='$(SLICE_LEFS)' DEF=$< IMAGE=$@ RESOLUTION=0.12 \
	  openroad -exit -no_splash flow/scripts/save_image.tcl > $(SLICE_PLACE)/image.log 2>&1

# the layout flow of the slice through placement, as CI runs it
ci-flow:
	$(MAKE) synth-slice
	$(MAKE) place-slice
	$(MAKE) equiv-slice
	$(MAKE) check-floorplan

include flow/slice_back.mk
include flow/top.mk
include flow/top_back.mk
include flow/scan.mk
include flow/clock_checks.mk
include flow/handoff.mk
include flow/budgets.mk
include flow/survivor.mk

.PHONY: test cases check-cases early-top signoff

# the landing test that CI runs
test:
	THREADS=$(THREADS) PYTHON=$(PYTHON) scripts/run_tests.sh

# every level to GDS, the sign-off command on each level and the project's own checks; outside CI
signoff:
	THREADS=$(THREADS) PYTHON=$(PYTHON) scripts/signoff_all.sh

# test cases written by the reference model; the committed cases of 1.0 and the patched ones must both equal what
# their model writes
cases:
	$(PYTHON) model/gen_cases.py

check-cases: $(SRC)/applied
	rm -rf $(BUILD)/ci/cases $(BUILD)/ci/cases_patched
	mkdir -p $(BUILD)/ci
	$(PYTHON) model/gen_cases.py --out $(BUILD)/ci/cases > $(BUILD)/ci/cases.log
	diff -r -q $(BUILD)/ci/cases tests/cases
	$(PYTHON) $(SRC)/model/gen_cases.py --out $(BUILD)/ci/cases_patched > $(BUILD)/ci/cases_patched.log
	diff -r -q $(BUILD)/ci/cases_patched $(SRC)/tests/cases

# sign-off's early checks of the top's constraints on its synthesized netlist
early-top: $(TOP_NETLIST) $(SLICE_VIEWS)
	signoff run signoff/fpb_top.toml --early $(TOP_NETLIST)
