.PHONY: cts-slice route-slice gds-slice views-slice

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

$(SLICE_CTS)/report.txt: $(SLICE_CTS)/fpb_slice.def flow/fpb_slice/clock_report.tcl
	SLOW_LIBS='$(SLICE_SLOW_LIBS)' FAST_LIBS='$(SLICE_FAST_LIBS)' ODB=$(SLICE_RESULTS)/4_cts.odb \
	  SDC=constraints/fpb_slice.func.sdc PARASITICS=placement \
	  PLATFORM_DIR=$(PLATFORM_DIR) PATHS=$(SLICE_CTS)/paths.txt \
	  $(layout) flow/fpb_slice/clock_report.tcl > $(SLICE_CTS)/report.log
	grep -E '^(clock|skew|SRAM|setup|hold|cells)' $(SLICE_CTS)/report.log > $@
	cat $@
