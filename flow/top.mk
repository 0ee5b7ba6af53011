.PHONY: abstract-slice place-top image-top check-top check-top-final probe-top timing-top

# The top is built on the routed slice's views. CI, which places the slice only, checks the top's constraints on an
# abstract of the placed slice, written here in one session a corner.
TOP_ABSTRACT := $(BUILD)/fpb_top/abstract
SLICE_VIEW_SOURCE ?= routed
SLICE_VIEW_FILES := fpb_slice.lef fpb_slice_slow.lib fpb_slice_fast.lib fpb_slice_typical.lib
SLICE_VIEWS := $(addprefix $(TOP_ABSTRACT)/,$(SLICE_VIEW_FILES))

abstract-slice: $(SLICE_VIEWS)

ifeq ($(SLICE_VIEW_SOURCE),routed)

$(TOP_ABSTRACT)/inputs.sha256: $(addprefix $(SLICE_VIEWS_DIR)/,$(SLICE_VIEW_FILES) fpb_slice.gds) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^))

$(SLICE_VIEWS) $(TOP_ABSTRACT)/fpb_slice.gds &: $(TOP_ABSTRACT)/inputs.sha256
	mkdir -p $(TOP_ABSTRACT)
	cp $(addprefix $(SLICE_VIEWS_DIR)/,$(SLICE_VIEW_FILES) fpb_slice.gds) $(TOP_ABSTRACT)/

else

SLICE_ABSTRACT_SOURCE := $(SLICE_RESULTS)/3_place.odb

# The views are made again when the content of the slice's database, its constraints or the script changes.
$(TOP_ABSTRACT)/inputs.sha256: $(SLICE_ABSTRACT_SOURCE) $(SLICE_SDC) flow/fpb_top/abstract.tcl FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^))

# Both corners read one copy of the slice's database, which its own flow may rewrite at any time.
$(TOP_ABSTRACT)/fpb_slice.odb: $(TOP_ABSTRACT)/inputs.sha256
	mkdir -p $(@D)
	cp $(SLICE_ABSTRACT_SOURCE) $@

$(TOP_ABSTRACT)/fpb_slice.lef $(TOP_ABSTRACT)/fpb_slice_slow.lib &: $(TOP_ABSTRACT)/fpb_slice.odb
	LIBS='$(SLICE_SLOW_LIBS)' ODB=$< SDC=$(SLICE_SDC) CORNER=slow LIB=$(TOP_ABSTRACT)/fpb_slice_slow.lib \
	  LEF=$(TOP_ABSTRACT)/fpb_slice.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(layout) flow/fpb_top/abstract.tcl > $(TOP_ABSTRACT)/slow.log

$(TOP_ABSTRACT)/fpb_slice_fast.lib: $(TOP_ABSTRACT)/fpb_slice.odb $(FAST_SRAM_LIB)
	LIBS='$(SLICE_FAST_LIBS)' ODB=$< SDC=$(SLICE_SDC) CORNER=fast LIB=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(layout) flow/fpb_top/abstract.tcl > $(TOP_ABSTRACT)/fast.log

$(TOP_ABSTRACT)/fpb_slice_typical.lib: $(TOP_ABSTRACT)/fpb_slice.odb
	LIBS='$(SLICE_TYPICAL_LIBS)' ODB=$< SDC=$(SLICE_SDC) CORNER=typical LIB=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(layout) flow/fpb_top/abstract.tcl > $(TOP_ABSTRACT)/typical.log

endif

# fast-corner copies of the SRAM views
TOP_MACRO_LIBS := $(BUILD)/fpb_top/lib
TOP_FAST_SRAM_LIBS := $(TOP_MACRO_LIBS)/fakeram_256x128_fast.lib $(TOP_MACRO_LIBS)/fakeram7_2048x39_fast.lib

$(TOP_MACRO_LIBS)/%_fast.lib: $(ASAP7_LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed 's/^library( *$* *)/library($*_fast)/' $< > $@

# top layout through placement
TOP_WORK := $(abspath $(BUILD)/fpb_top/orfs)
TOP_RESULTS := $(TOP_WORK)/results/asap7/fpb_top/base
TOP_PLACE := $(BUILD)/fpb_top/place
TOP_CONFIG := flow/fpb_top/config.mk

# A stage reruns, with all after it, when the content of its netlist, views, constraints, scripts or cell lists
# changes: its stamp then takes its saved database away. The stock flow is told that these inputs are old.
TOP_STAGE_INPUTS_1_synth := $(TOP_NETLIST) $(SLICE_VIEWS) $(wildcard constraints/fpb_top.*.sdc)
TOP_STAGE_INPUTS_2_1_floorplan := $(TOP_CONFIG) flow/asap7.mk flow/fpb_top/floorplan.tcl flow/scripts/scan_swap.tcl
TOP_STAGE_INPUTS_2_2_floorplan_macro := flow/fpb_top/keepout.tcl flow/fpb_top/macros.tcl flow/fpb_top/fences.tcl
TOP_STAGE_INPUTS_2_3_floorplan_tapcell := flow/scripts/tapcell.tcl flow/fpb_top/tapcell.tcl
TOP_STAGE_INPUTS_2_4_floorplan_pdn := flow/fpb_top/pdn.tcl flow/fpb_top/bumps.tcl
TOP_STAGE_INPUTS_3_1_place_gp_skip_io := flow/scripts/scan_stitch.tcl flow/fpb_top/scan_tails.tcl
TOP_STAGE_INPUTS_3_2_place_iop := flow/fpb_top/pins.tcl
TOP_STAGE_INPUTS_3_3_place_gp := flow/fpb_top/port_buffers.tcl flow/fpb_top/port_buffers_free.tcl \
  flow/fpb_top/place_post.tcl flow/fpb_top/channel_repeaters.tcl flow/scripts/tie_ports.tcl
TOP_STAGE_INPUTS_3_5_place_dp := flow/fpb_top/repair.tcl
TOP_STAGES := $(patsubst TOP_STAGE_INPUTS_%,%,$(filter TOP_STAGE_INPUTS_%,$(.VARIABLES)))
TOP_STAGE_FILES := $(sort $(foreach stage,$(TOP_STAGES),$(TOP_STAGE_INPUTS_$(stage))))

ORFS_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) ABSTRACT_DIR=$(abspath $(TOP_ABSTRACT)) \
  MACRO_LIB_DIR=$(abspath $(TOP_MACRO_LIBS)) $(ORFS_TOOL_VARS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc $(addprefix -o ,$(abspath $(TOP_STAGE_FILES)))

$(TOP_WORK)/stamps/%: $$(TOP_STAGE_INPUTS_$$*) FORCE
	$(call content_stamp,$@,$(TOP_STAGE_INPUTS_$*),mkdir -p $(TOP_RESULTS) && rm -f $(TOP_RESULTS)/$*.odb)

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_WORK)/stamps/1_synth
	mkdir -p $(@D)
	cp $(TOP_NETLIST) $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_WORK)/stamps/1_synth
	mkdir -p $(@D)
	echo "source $(abspath constraints/fpb_top.flow.sdc)" > $@

# the exports after the stock flow
$(TOP_WORK)/stamps/export: flow/scripts/write_def.tcl FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^))

place-top: $(TOP_PLACE)/fpb_top.def $(TOP_PLACE)/timing.txt $(TOP_PLACE)/congestion.txt $(TOP_PLACE)/fill_nets.txt

TOP_SLOW_LIBS = $(ASAP7_SLOW_LIBS) $(call macro_lib,fakeram_256x128) $(call macro_lib,fakeram7_2048x39) \
  $(TOP_ABSTRACT)/fpb_slice_slow.lib
TOP_FAST_LIBS = $(ASAP7_FAST_LIBS) $(abspath $(TOP_FAST_SRAM_LIBS)) $(TOP_ABSTRACT)/fpb_slice_fast.lib
TOP_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lef,fakeram_256x128) \
  $(call macro_lef,fakeram7_2048x39) $(TOP_ABSTRACT)/fpb_slice.lef

# each saved stage also as DEF and netlist
TOP_SAVED := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan 3_3_place_gp 3_place

$(TOP_PLACE)/fpb_top.def: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_FAST_SRAM_LIBS) \
    $(addprefix $(TOP_WORK)/stamps/,$(TOP_STAGES) export)
	$(ORFS_TOP) place
	mkdir -p $(@D)
	for stage in $(TOP_SAVED); do \
	  ODB=$(TOP_RESULTS)/$$stage.odb DEF=$(TOP_PLACE)/$$stage.def VERILOG=$(TOP_PLACE)/$$stage.v \
	    $(layout) flow/scripts/write_def.tcl > $(TOP_PLACE)/$$stage.log; \
	done
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_RESULTS)/power_sources.tsv $(@D)/
	cp $(TOP_PLACE)/3_place.v $(TOP_PLACE)/fpb_top.v
	cp $(TOP_PLACE)/3_place.def $@

# placed timing at SS, and hold at FF, in the functional mode
timing-top: $(TOP_PLACE)/timing.txt

$(TOP_PLACE)/timing.txt: $(TOP_PLACE)/fpb_top.def flow/fpb_top/timing.tcl
	SLOW_LIBS='$(TOP_SLOW_LIBS)' FAST_LIBS='$(TOP_FAST_LIBS)' ODB=$(TOP_RESULTS)/3_place.odb SDC=$(TOP_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORTS=$(TOP_PLACE) $(layout) flow/fpb_top/timing.tcl > $(TOP_PLACE)/timing.log
	grep -E '^(setup|hold)' $(TOP_PLACE)/timing.log > $@
	cat $@

# global routing of the placed top, for its crowding only
$(TOP_PLACE)/congestion.txt: $(TOP_PLACE)/fpb_top.def flow/fpb_top/congestion.tcl
	ODB=$(TOP_RESULTS)/3_place.odb REPORTS=$(TOP_PLACE) $(layout) -threads $(THREADS) flow/fpb_top/congestion.tcl \
	  > $(TOP_PLACE)/congestion.log
	grep -E -A12 'Final congestion report' $(TOP_PLACE)/congestion.log > $@
	cat $@

# hops of the fill broadcast: one register stage each, and their lengths
$(TOP_PLACE)/fill_nets.txt: $(TOP_PLACE)/fpb_top.def flow/fpb_top/fill_nets.tcl
	ODB=$(TOP_RESULTS)/3_place.odb REPORT=$@ $(layout) flow/fpb_top/fill_nets.tcl > $(TOP_PLACE)/fill_nets.log \
	  || { grep -E '^(FAULT|fill_nets)' $(TOP_PLACE)/fill_nets.log; exit 1; }
	cat $@

# floorplan targets on the placed top
check-top: $(TOP_PLACE)/fpb_top.def
	$(PYTHON) scripts/check_top_floorplan.py --def $< --config $(TOP_CONFIG) --lef $(TOP_LEFS)

# bad inputs for the floorplan check, made from the placed top: each must fail it
probe-top: $(TOP_PLACE)/fpb_top.def
	$(PYTHON) scripts/probe_top_floorplan.py --def $< --config $(TOP_CONFIG) --lef $(TOP_LEFS) \
	  --out $(TOP_PLACE)/probes | tee $(TOP_PLACE)/probes.txt

# the same on the routed top, with the channel's clock buffers and its wiring
check-top-final: $(BUILD)/fpb_top/final/fpb_top.def
	$(PYTHON) scripts/check_top_floorplan.py --def $< --config $(TOP_CONFIG) --lef $(TOP_LEFS) --routed

# picture of the placed top
image-top: $(TOP_PLACE)/fpb_top.png

$(TOP_PLACE)/fpb_top.png: $(TOP_PLACE)/fpb_top.def flow/fpb_top/image.tcl
	QT_QPA_PLATFORM=offscreen LEFS='$(TOP_LEFS)' DEF=$< IMAGE=$@ RESOLUTION=0.4 \
	  openroad -exit -no_splash flow/fpb_top/image.tcl > $(TOP_PLACE)/image.log 2>&1
