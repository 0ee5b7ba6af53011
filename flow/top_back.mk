.PHONY: cts-top route-top gds-top power-sources image-top-final

# top layout from the clock tree on
TOP_BACK_CONFIG := flow/fpb_top/back.mk
TOP_CTS := $(BUILD)/fpb_top/cts
TOP_ROUTE := $(BUILD)/fpb_top/route
TOP_FINAL := $(BUILD)/fpb_top/final
TOP_MAX_SKEW := 40
SLICE_CLOCK_REPORT := $(SLICE_FINAL)/report.txt

# As through placement, a stage reruns with all after it when the content of its settings or scripts changes. The
# tree also follows the slice's insertion delay, to which it balances the top's own sinks.
TOP_BACK_INPUTS_4_1_cts := $(TOP_BACK_CONFIG) $(NET_LAYERS_HOOK) flow/fpb_slice/parasitics.tcl flow/fpb_top/clock_trunk.tcl \
  flow/fpb_top/cts_post.tcl $(SLICE_CLOCK_REPORT)
TOP_BACK_INPUTS_5_2_route := $(ROUTED_REPAIR_HOOK) $(TOP_BACK_CONFIG) flow/fpb_top/route_post.tcl flow/scripts/via_resistance.tcl \
  flow/fpb_top/grid_vias.tcl flow/fpb_top/eco_hold.tcl flow/fpb_top/flat_eco.tcl flow/scripts/flat_eco_paths.tcl \
  flow/scripts/flat_design.tcl $(SLICE_FINAL)/fpb_slice.v $(SLICE_VIEWS_DIR)/fpb_slice.spef
TOP_BACK_INPUTS_6_1_merge := flow/fpb_top/final_rc.tcl
TOP_BACK_STAGES := $(patsubst TOP_BACK_INPUTS_%,%,$(filter TOP_BACK_INPUTS_%,$(.VARIABLES)))
TOP_BACK_FILES := $(sort $(foreach stage,$(TOP_BACK_STAGES),$(TOP_BACK_INPUTS_$(stage))))

$(TOP_WORK)/back_stamps/%: $$(TOP_BACK_INPUTS_$$*) FORCE
	$(call content_stamp,$@,$(TOP_BACK_INPUTS_$*),mkdir -p $(TOP_RESULTS) && rm -f $(TOP_RESULTS)/$*.odb)

ORFS_TOP_BACK = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_BACK_CONFIG)) \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) ABSTRACT_DIR=$(abspath $(TOP_ABSTRACT)) \
  MACRO_LIB_DIR=$(abspath $(TOP_MACRO_LIBS)) $(ORFS_TOOL_VARS) \
  SLICE_CLOCK_REPORT=$(abspath $(SLICE_CLOCK_REPORT)) FLAT_SLOW_LIBS='$(clock_libs_slow)' \
  FLAT_FAST_LIBS='$(abspath $(clock_libs_fast))' FLAT_BLOCK_NETLIST=$(abspath $(SLICE_FINAL)/fpb_slice.v) \
  FLAT_BLOCK_SPEF=$(abspath $(SLICE_VIEWS_DIR)/fpb_slice.spef) ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK) NET_LAYERS_HOOK=$(NET_LAYERS_HOOK) TOP_TREE_OPTIONS='-max_skew $(TOP_MAX_SKEW)' \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc \
  $(addprefix -o ,$(abspath $(TOP_STAGE_FILES) $(TOP_BACK_FILES)))

# the clock tree, with its figures at both corners
cts-top: $(TOP_CTS)/fpb_top.def

$(TOP_CTS)/fpb_top.def: $(TOP_PLACE)/fpb_top.def $(TOP_WORK)/back_stamps/4_1_cts
	$(ORFS_TOP_BACK) cts
	mkdir -p $(@D)
	ODB=$(TOP_RESULTS)/4_cts.odb DEF=$@ VERILOG=$(TOP_CTS)/fpb_top.v \
	  $(layout) flow/scripts/write_def.tcl > $(TOP_CTS)/write_def.log
	grep -E '^(clock (trunk|balance)|worst slack)' $(TOP_WORK)/logs/asap7/fpb_top/base/4_1_cts.log

# global route, judged by its overflow and timing before the detailed route
route-top: $(TOP_ROUTE)/fpb_top.def

$(TOP_ROUTE)/global.txt: $(TOP_CTS)/fpb_top.def
	$(ORFS_TOP_BACK) grt
	mkdir -p $(@D)
	grep -E -A12 'Final congestion report' $(TOP_WORK)/logs/asap7/fpb_top/base/5_1_grt.log > $@
	grep -E '^(worst slack|tns)' $(TOP_WORK)/reports/asap7/fpb_top/base/5_global_route.rpt >> $@ || true
	cat $@

# detailed route and its fill cells
$(TOP_ROUTE)/fpb_top.def: $(TOP_ROUTE)/global.txt $(TOP_WORK)/back_stamps/5_2_route
	$(ORFS_TOP_BACK) route
	ODB=$(TOP_RESULTS)/5_route.odb DEF=$@ VERILOG=$(TOP_ROUTE)/fpb_top.v \
	  $(layout) flow/scripts/write_def.tcl > $(TOP_ROUTE)/write_def.log

# fill, final report, GDS with the slice's layout merged, the final DEF and netlist, and their SPEF
gds-top: $(TOP_FINAL)/fpb_top.gds $(TOP_FINAL)/fpb_top.spef

$(TOP_FINAL)/fpb_top.gds: $(TOP_ROUTE)/fpb_top.def $(TOP_WORK)/back_stamps/6_1_merge $(TOP_ABSTRACT)/fpb_slice.gds
	$(ORFS_TOP_BACK) finish
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $(@D)/fpb_top.def
	cp $(TOP_RESULTS)/6_final.v $(@D)/fpb_top.v
	cp $(TOP_RESULTS)/6_final.odb $(@D)/fpb_top.odb
	cp $(TOP_RESULTS)/6_final.gds $@

# the supply feed points for sign-off, from the bumps of the layout
power-sources: $(TOP_PLACE)/fpb_top.def
	$(PYTHON) scripts/power_sources.py $(TOP_PLACE)/power_sources.tsv signoff/fpb_top.power.toml

# The kit has one set of extraction rules, so one SPEF serves every corner.
$(TOP_FINAL)/fpb_top.spef: $(TOP_FINAL)/fpb_top.gds flow/scripts/write_spef.tcl flow/scripts/via_resistance.tcl
	LEFS='$(TOP_LEFS)' DEF=$(TOP_FINAL)/fpb_top.def SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(extract) \
	  flow/scripts/write_spef.tcl > $(TOP_FINAL)/spef.log

# picture of the routed top
image-top-final: $(TOP_FINAL)/fpb_top.png

$(TOP_FINAL)/fpb_top.png: $(TOP_FINAL)/fpb_top.gds flow/fpb_top/image.tcl
	QT_QPA_PLATFORM=offscreen LEFS='$(TOP_LEFS)' DEF=$(TOP_FINAL)/fpb_top.def IMAGE=$@ RESOLUTION=0.4 \
	  openroad -exit -no_splash flow/fpb_top/image.tcl > $(TOP_FINAL)/image.log 2>&1
