.PHONY: cts-slice route-slice gds-slice views-slice image-slice-final

# slice layout from the clock tree on
SLICE_BACK_CONFIG := flow/fpb_slice/back.mk
SLICE_CTS := $(BUILD)/fpb_slice/cts
SLICE_ROUTE := $(BUILD)/fpb_slice/route
SLICE_FINAL := $(BUILD)/fpb_slice/final
SLICE_VIEWS_DIR := $(BUILD)/fpb_slice/views
SLICE_MAX_SKEW := 40

# As through placement, a stage reruns with all after it when the content of its settings or scripts changes.
SLICE_BACK_INPUTS_4_1_cts := $(SLICE_BACK_CONFIG) flow/fpb_slice/parasitics.tcl flow/fpb_slice/cts_pre.tcl \
  flow/fpb_slice/cts_post.tcl
SLICE_BACK_STAGES := $(patsubst SLICE_BACK_INPUTS_%,%,$(filter SLICE_BACK_INPUTS_%,$(.VARIABLES)))
SLICE_BACK_FILES := $(sort $(foreach stage,$(SLICE_BACK_STAGES),$(SLICE_BACK_INPUTS_$(stage))))

$(SLICE_WORK)/back_stamps/%: $$(SLICE_BACK_INPUTS_$$*) FORCE
	$(call content_stamp,$@,$(SLICE_BACK_INPUTS_$*),mkdir -p $(SLICE_RESULTS) && rm -f $(SLICE_RESULTS)/$*.odb)

ORFS_SLICE_BACK = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(SLICE_BACK_CONFIG)) \
  WORK_HOME=$(SLICE_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
  SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST)) FAST_SRAM_LIBS=$(abspath $(FAST_SRAM_LIB)) $(ORFS_TOOL_VARS) \
  SLICE_TREE_OPTIONS='$(call layout_tree_options,$(SLICE_MAX_SKEW))' \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc \
  $(addprefix -o ,$(abspath $(SLICE_STAGE_FILES) $(SLICE_BACK_FILES)))

# the clock tree, with its figures at both corners
cts-slice: $(SLICE_CTS)/report.txt

$(SLICE_CTS)/fpb_slice.def: $(SLICE_PLACE)/fpb_slice.def $(addprefix $(SLICE_WORK)/back_stamps/,4_1_cts)
	$(ORFS_SLICE_BACK) cts
	mkdir -p $(@D)
	ODB=$(SLICE_RESULTS)/4_cts.odb DEF=$@ VERILOG=$(SLICE_CTS)/fpb_slice.v \
	  $(layout) flow/scripts/write_def.tcl > $(SLICE_CTS)/write_def.log

$(SLICE_CTS)/report.txt: $(SLICE_CTS)/fpb_slice.def flow/fpb_slice/clock_report.tcl flow/scripts/via_resistance.tcl
	SLOW_LIBS='$(SLICE_SLOW_LIBS)' FAST_LIBS='$(SLICE_FAST_LIBS)' ODB=$(SLICE_RESULTS)/4_cts.odb \
	  SDC=constraints/fpb_slice.func.sdc PARASITICS=placement \
	  PLATFORM_DIR=$(PLATFORM_DIR) PATHS=$(SLICE_CTS)/paths.txt \
	  $(layout) flow/fpb_slice/clock_report.tcl > $(SLICE_CTS)/report.log
	grep -E '^(clock|skew|SRAM|setup|hold|cells)' $(SLICE_CTS)/report.log > $@
	cat $@

# global route, judged by its overflow and timing before the detailed route
route-slice: $(SLICE_ROUTE)/report.txt

$(SLICE_ROUTE)/global.txt: $(SLICE_CTS)/fpb_slice.def
	$(ORFS_SLICE_BACK) grt
	mkdir -p $(@D)
	grep -E -A12 'Final congestion report' $(SLICE_WORK)/logs/asap7/fpb_slice/base/5_1_grt.log > $@
	grep -E '^(worst slack|tns)' $(SLICE_WORK)/reports/asap7/fpb_slice/base/5_global_route.rpt >> $@ || true
	cat $@

# detailed route and its fill cells
$(SLICE_ROUTE)/fpb_slice.def: $(SLICE_ROUTE)/global.txt
	$(ORFS_SLICE_BACK) route
	ODB=$(SLICE_RESULTS)/5_route.odb DEF=$@ VERILOG=$(SLICE_ROUTE)/fpb_slice.v \
	  $(layout) flow/scripts/write_def.tcl > $(SLICE_ROUTE)/write_def.log

$(SLICE_ROUTE)/report.txt: $(SLICE_ROUTE)/fpb_slice.def flow/fpb_slice/clock_report.tcl flow/scripts/via_resistance.tcl
	SLOW_LIBS='$(SLICE_SLOW_LIBS)' FAST_LIBS='$(SLICE_FAST_LIBS)' ODB=$(SLICE_RESULTS)/5_route.odb \
	  SDC=constraints/fpb_slice.func.sdc PARASITICS=extracted PLATFORM_DIR=$(PLATFORM_DIR) \
	  PATHS=$(SLICE_ROUTE)/paths.txt $(layout) flow/fpb_slice/clock_report.tcl > $(SLICE_ROUTE)/report.log
	grep -E '^(clock|skew|SRAM|setup|hold|cells)' $(SLICE_ROUTE)/report.log > $@
	cat $@

# fill, final report, GDS and the DEF of the final layout
gds-slice: $(SLICE_FINAL)/fpb_slice.gds $(SLICE_FINAL)/report.txt

$(SLICE_FINAL)/fpb_slice.gds: $(SLICE_ROUTE)/fpb_slice.def
	$(ORFS_SLICE_BACK) finish
	mkdir -p $(@D)
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.odb $(@D)/
	cp $(SLICE_RESULTS)/6_final.gds $@
	mv $(@D)/6_final.def $(@D)/fpb_slice.def
	mv $(@D)/6_final.v $(@D)/fpb_slice.v
	mv $(@D)/6_final.odb $(@D)/fpb_slice.odb

$(SLICE_FINAL)/report.txt: $(SLICE_FINAL)/fpb_slice.gds flow/fpb_slice/clock_report.tcl flow/scripts/via_resistance.tcl
	SLOW_LIBS='$(SLICE_SLOW_LIBS)' FAST_LIBS='$(SLICE_FAST_LIBS)' ODB=$(SLICE_FINAL)/fpb_slice.odb \
	  SDC=constraints/fpb_slice.func.sdc PARASITICS=extracted PLATFORM_DIR=$(PLATFORM_DIR) \
	  PATHS=$(SLICE_FINAL)/paths.txt $(layout) flow/fpb_slice/clock_report.tcl > $(SLICE_FINAL)/report.log
	grep -E '^(clock|skew|SRAM|setup|hold|cells)' $(SLICE_FINAL)/report.log > $@
	cat $@

# views of the routed slice for the top: LEF, and Liberty written in one session per corner
views-slice: $(addprefix $(SLICE_VIEWS_DIR)/fpb_slice,.lef _slow.lib _typical.lib _fast.lib .gds .spef)

# parasitics of the routed slice, one set of rules for every corner
$(SLICE_VIEWS_DIR)/fpb_slice.spef: $(SLICE_FINAL)/fpb_slice.gds flow/scripts/write_spef.tcl flow/scripts/via_resistance.tcl
	mkdir -p $(@D)
	LEFS='$(SLICE_LEFS)' DEF=$(SLICE_FINAL)/fpb_slice.def SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(extract) \
	  flow/scripts/write_spef.tcl > $(SLICE_VIEWS_DIR)/spef.log

$(SLICE_VIEWS_DIR)/fpb_slice.gds: $(SLICE_FINAL)/fpb_slice.gds
	mkdir -p $(@D)
	cp $< $@

$(SLICE_VIEWS_DIR)/fpb_slice.lef $(SLICE_VIEWS_DIR)/fpb_slice_slow.lib &: $(SLICE_FINAL)/fpb_slice.gds \
    $(SLICE_VIEWS_DIR)/fpb_slice.spef flow/fpb_slice/views.tcl
	mkdir -p $(@D)
	LIBS='$(SLICE_SLOW_LIBS)' ODB=$(SLICE_FINAL)/fpb_slice.odb SPEF=$(SLICE_VIEWS_DIR)/fpb_slice.spef SDC=$(SLICE_SDC) CORNER=slow \
	  LIB=$(SLICE_VIEWS_DIR)/fpb_slice_slow.lib LEF=$(SLICE_VIEWS_DIR)/fpb_slice.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(layout) flow/fpb_slice/views.tcl > $(SLICE_VIEWS_DIR)/slow.log

$(SLICE_VIEWS_DIR)/fpb_slice_fast.lib: $(SLICE_FINAL)/fpb_slice.gds $(SLICE_VIEWS_DIR)/fpb_slice.spef flow/fpb_slice/views.tcl \
    $(FAST_SRAM_LIB)
	mkdir -p $(@D)
	LIBS='$(SLICE_FAST_LIBS)' ODB=$(SLICE_FINAL)/fpb_slice.odb SPEF=$(SLICE_VIEWS_DIR)/fpb_slice.spef SDC=$(SLICE_SDC) CORNER=fast LIB=$@ \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(layout) flow/fpb_slice/views.tcl > $(SLICE_VIEWS_DIR)/fast.log

$(SLICE_VIEWS_DIR)/fpb_slice_typical.lib: $(SLICE_FINAL)/fpb_slice.gds $(SLICE_VIEWS_DIR)/fpb_slice.spef flow/fpb_slice/views.tcl
	mkdir -p $(@D)
	LIBS='$(SLICE_TYPICAL_LIBS)' ODB=$(SLICE_FINAL)/fpb_slice.odb SPEF=$(SLICE_VIEWS_DIR)/fpb_slice.spef SDC=$(SLICE_SDC) CORNER=typical LIB=$@ \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(layout) flow/fpb_slice/views.tcl > $(SLICE_VIEWS_DIR)/typical.log

# picture of the routed slice
image-slice-final: $(SLICE_FINAL)/fpb_slice.png

$(SLICE_FINAL)/fpb_slice.png: $(SLICE_FINAL)/fpb_slice.gds flow/fpb_top/image.tcl
	QT_QPA_PLATFORM=offscreen LEFS='$(SLICE_LEFS)' DEF=$(SLICE_FINAL)/fpb_slice.def IMAGE=$@ RESOLUTION=0.12 \
	  openroad -exit -no_splash flow/fpb_top/image.tcl > $(SLICE_FINAL)/image.log 2>&1
