.PHONY: eco-src

# Release 1.1 is a functional ECO on the routed top of release 1.0. The RTL, the testbench, the model and the cases of
# 1.0 stay as they are; the ECO's changes to them are the patches in eco/, which are applied to a copy in
# build/eco/src. The copy is made again whenever a patch or a frozen file changes, and the target fails when a patch
# does not apply cleanly.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tests.patch)
ECO_FROZEN := $(RTL) $(shell find tb model tests -type f 2>/dev/null)

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha256: $(ECO_PATCHES) $(ECO_FROZEN) FORCE
	@$(call content_stamp,$@,$(ECO_PATCHES) $(ECO_FROZEN))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet < $$patch \
	    || { echo "eco-src: $$patch does not apply to the frozen files"; exit 1; }; \
	done
	touch $@

# The released RTL is synthesized again with the released settings, which gives the released netlist byte for byte,
# only to record how its operators were built. The patched RTL is then built in the same way.
.PHONY: eco-synth
ECO_BASE := $(ECO)/synth_base
ECO_SYNTH := $(ECO)/synth
ECO_NETLIST := $(ECO_SYNTH)/fpb_top.v
ECO_SYNTH_LIBS = $(ASAP7_SLOW_LIBS) $(call macro_lib,fakeram_256x128) $(call macro_lib,fakeram7_2048x39)
ECO_SYNTH_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lef,fakeram_256x128) $(call macro_lef,fakeram7_2048x39)

eco-synth: $(ECO_NETLIST)

$(ECO_BASE)/inputs.sha256: $(TOP_SYNTH_INPUTS) $(TOOLS_DIR)/synth_eco.tcl FORCE
	@$(call content_stamp,$@,$(TOP_SYNTH_INPUTS) $(TOOLS_DIR)/synth_eco.tcl)

$(ECO_BASE)/choices.txt: $(ECO_BASE)/inputs.sha256 $(TOP_NETLIST)
	$(call synthesize_like,fpb_top,rtl/fpb_pkg.sv rtl/fpb_top.sv,$(TOP_SDC),$(ECO_BASE),fpb_slice,\
	  $(ECO_SYNTH_LIBS),$(ECO_SYNTH_LEFS),rtl,)
	cmp $(ECO_BASE)/fpb_top.v $(TOP_NETLIST) || { echo "eco-synth: the released netlist was not rebuilt"; exit 1; }

$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/applied $(TOP_SDC) $(TOOLS_DIR)/synth_eco.tcl flow/asap7.mk FORCE
	@$(call content_stamp,$@,$(wildcard $(ECO_SRC)/rtl/*.sv) $(TOP_SDC) $(TOOLS_DIR)/synth_eco.tcl flow/asap7.mk)

$(ECO_NETLIST): $(ECO_SYNTH)/inputs.sha256 $(ECO_BASE)/choices.txt
	$(call synthesize_like,fpb_top,$(ECO_SRC)/rtl/fpb_pkg.sv $(ECO_SRC)/rtl/fpb_top.sv,$(TOP_SDC),$(ECO_SYNTH),\
	  fpb_slice,$(ECO_SYNTH_LIBS),$(ECO_SYNTH_LEFS),$(ECO_SRC)/rtl,$(abspath $(ECO_BASE)/choices.txt))

# The ECO starts from the routed top of 1.0, which make gds-top builds. Its files are not prerequisites here, since
# their rules would redo the 1.0 layout whenever a checkout is newer than the build; a stamp of their content stands
# in for them, and the ECO is redone when that content changes.
ECO_START_FILES := $(TOP_FINAL)/fpb_top.odb $(TOP_FINAL)/fpb_top.v $(TOP_PLACE)/scan_chains.txt \
  $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/5_route.sdc

$(ECO)/start.sha256: FORCE
	@for file in $(ECO_START_FILES); do \
	  [ -f $$file ] || { echo "eco: $$file is missing; build the released top first (make gds-top)"; exit 1; }; \
	done
	@$(call content_stamp,$@,$(ECO_START_FILES))

# The netlist that the routed top takes on: the patched netlist with the released layout's scan chains, and the
# new flops in the chains of their neighbours.
.PHONY: eco-layout
ECO_LAYOUT := $(ECO)/layout
ECO_TARGET := $(ECO_LAYOUT)/target.v

$(ECO_TARGET): $(ECO_NETLIST) $(ECO)/start.sha256 scripts/eco_scan_target.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_scan_target.py --released $(TOP_FINAL)/fpb_top.v --netlist $(ECO_NETLIST) \
	  --chains $(TOP_PLACE)/scan_chains.txt --out $@ --chains-out $(ECO_LAYOUT)/scan_chains.txt \
	  --behind-out $(ECO_LAYOUT)/behind.txt

# the ECO on the routed top of 1.0, to its filled database
include flow/fpb_top/eco.mk
ECO_VARIANT_RESULTS := $(TOP_WORK)/results/asap7/fpb_top/eco

eco-layout: $(ECO_VARIANT_RESULTS)/6_1_fill.odb

$(ECO_VARIANT_RESULTS)/6_1_fill.odb: $(ECO_TARGET) flow/fpb_top/eco.tcl $(ECO_NETLIST_HOOK) flow/fpb_top/eco.mk
	mkdir -p $(@D)
	SLOW_LIBS='$(TOP_SLOW_LIBS)' FAST_LIBS='$(TOP_FAST_LIBS)' START_ODB=$(TOP_FINAL)/fpb_top.odb \
	  PLATFORM_DIR=$(PLATFORM_DIR) LAYER_PARASITICS_FILE=flow/fpb_slice/parasitics.tcl MIN_ROUTING_LAYER=M2 \
	  MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 FASTROUTE_TCL=$(PLATFORM_DIR)/fastroute.tcl \
	  ECO_NETLIST_HOOK=$(ECO_NETLIST_HOOK) ECO_TARGET=$(ECO_TARGET) ECO_SDC=constraints/fpb_top.flow.sdc \
	  ECO_BEHIND=$(ECO_LAYOUT)/behind.txt ECO_DIR=$(ECO_LAYOUT) FILL_CELLS='$(ECO_FILL_CELLS)' \
	  VIA_RESISTANCE_TCL=flow/scripts/via_resistance.tcl ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) \
	  ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_SETUP_FLOOR_PS=$(ECO_SETUP_FLOOR_PS) ECO_HOLD_CELL=$(ECO_HOLD_CELL) \
	  $(layout) -threads $(ECO_THREADS) flow/fpb_top/eco.tcl > $(ECO_LAYOUT)/eco.log 2>&1 \
	  || { grep -E '^(ECO|Error|\[ERROR)' $(ECO_LAYOUT)/eco.log; exit 1; }
	cp $(ECO_LAYOUT)/6_1_fill.odb $@
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/5_route.sdc $(@D)/
	grep -E '^ECO' $(ECO_LAYOUT)/eco.log

# final report, GDS with the slice's layout merged, and the final files, as for the released top
.PHONY: eco-gds
ECO_FINAL := $(ECO)/final

eco-gds: $(ECO_FINAL)/fpb_top.gds $(ECO_FINAL)/fpb_top.spef

$(ECO_FINAL)/fpb_top.gds: $(ECO_VARIANT_RESULTS)/6_1_fill.odb
	$(ORFS_TOP_BACK) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	mkdir -p $(@D)
	cp $(ECO_VARIANT_RESULTS)/6_final.def $(@D)/fpb_top.def
	cp $(ECO_VARIANT_RESULTS)/6_final.v $(@D)/fpb_top.v
	cp $(ECO_VARIANT_RESULTS)/6_final.odb $(@D)/fpb_top.odb
	cp $(ECO_VARIANT_RESULTS)/6_final.gds $@

$(ECO_FINAL)/fpb_top.spef: $(ECO_FINAL)/fpb_top.gds flow/scripts/write_spef.tcl flow/scripts/via_resistance.tcl
	LEFS='$(TOP_LEFS)' DEF=$(ECO_FINAL)/fpb_top.def SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(extract) \
	  flow/scripts/write_spef.tcl > $(ECO_FINAL)/spef.log

# the project's own checks of the ECO'd assembly: flat timing, the clock targets, the insertion sheet and scan shift
.PHONY: eco-flat-timing eco-clock-targets eco-insertion-sheet eco-scan
ECO_CLOCK_VARS = CLOCK_TOP_FINAL=$(ECO_FINAL) CLOCK_DIR=$(ECO)/flat CLOCK_SHEET=doc/clock_insertion_eco.csv

eco-flat-timing eco-clock-targets eco-insertion-sheet: eco-%: $(ECO_FINAL)/fpb_top.spef
	$(MAKE) --no-print-directory $* $(ECO_CLOCK_VARS)

eco-scan: $(ECO_FINAL)/fpb_top.gds
	$(MAKE) --no-print-directory scan-top NETLIST=$(ECO_FINAL)/fpb_top.v CHAINS=$(ECO_LAYOUT)/scan_chains.txt \
	  SCAN_TOP_OUT=$(ECO)/scan

# the four-state check on the patched RTL, with its bench
.PHONY: eco-xcheck
eco-xcheck: $(ECO_SRC)/applied
	XCHECK_DESIGN=designs/fpb_top_eco.json XCHECK_DIR=$(ECO)/xcheck scripts/xcheck.sh

# hand-off of release 1.1: the slice of 1.0 and the ECO'd top, with their views read back
.PHONY: eco-handoff
eco-handoff: $(ECO_FINAL)/fpb_top.spef
	$(MAKE) --no-print-directory handoff TOP_FINAL=$(ECO_FINAL) HANDOFF=$(BUILD)/handoff_1_1 \
	  HANDOFF_RUN='$(HANDOFF_RUN), release 1.1'
