# insertion delay in ps from the root clk to any flop or SRAM clock pin, of the specification's clock targets
CLOCK_MAX_INSERTION := 595
# skew in ps across the main domain clk, of the specification's clock targets
CLOCK_MAX_SKEW := 100
# arrival spread in ps at the four slice clock pins, of the specification's clock targets
CLOCK_MAX_SPREAD := 20
# hold buffers in percent of the cell area, of the specification's clock targets
CLOCK_MAX_HOLD_SHARE := 10
# SLVT cells in percent of all cells, of the specification's clock targets
CLOCK_MAX_SLVT_SHARE := 35

.PHONY: flat-timing clock-targets insertion-sheet

# the assembly, with $(1) the corner or the mode
CLOCK_DIR ?= $(BUILD)/fpb_top/flat
CLOCK_DESIGN ?= fpb_top
CLOCK_TOP_FINAL ?= $(BUILD)/fpb_top/final
CLOCK_NETLISTS ?= $(CLOCK_TOP_FINAL)/fpb_top.v $(SLICE_FINAL)/fpb_slice.v
clock_spef = $(CLOCK_TOP_FINAL)/fpb_top.spef
CLOCK_BLOCK ?= fpb_slice
CLOCK_SLICES ?= 4
clock_block_spef = $(SLICE_VIEWS_DIR)/fpb_slice.spef
clock_sdc = constraints/$(CLOCK_DESIGN).$(1).sdc
CLOCK_SHEET ?= doc/clock_insertion.csv

CLOCK_CORNERS := slow typical fast
CLOCK_MODES := func shift
clock_libs_slow = $(ASAP7_SLOW_LIBS) $(call macro_lib,fakeram_256x128) $(call macro_lib,fakeram7_2048x39)
clock_libs_typical = $(ASAP7_TYPICAL_LIBS) $(call macro_lib,fakeram_256x128) $(call macro_lib,fakeram7_2048x39)
clock_libs_fast = $(ASAP7_FAST_LIBS) $(TOP_FAST_SRAM_LIBS)

# A missing netlist or SPEF is left to the session, which names it and stops.
clock_block_parasitics = $(if $(CLOCK_BLOCK),$(call clock_block_spef,$(1)))
clock_inputs = $(wildcard $(CLOCK_NETLISTS) $(call clock_spef,$(1)) $(call clock_block_parasitics,$(1))) \
  $(call clock_sdc,$(2)) $(clock_libs_$(1)) flow/scripts/flat_design.tcl

# $(call clock_session,CORNER,MODE) gives the settings of one session of the layout tool
clock_session = CORNER=$(1) LIBS='$(clock_libs_$(1))' NETLISTS='$(CLOCK_NETLISTS)' DESIGN=$(CLOCK_DESIGN) \
  SPEF=$(call clock_spef,$(1)) BLOCK='$(CLOCK_BLOCK)' BLOCK_SPEF='$(call clock_block_parasitics,$(1))' \
  SDC=$(call clock_sdc,$(2))
clock_word = $(word $(2),$(subst _, ,$(1)))

# flat timing, one session for each corner and mode
CLOCK_TIMING := $(foreach corner,$(CLOCK_CORNERS),\
  $(foreach mode,$(CLOCK_MODES),$(CLOCK_DIR)/timing_$(corner)_$(mode).txt))

# A line of negative slack at any corner or mode fails the target, and so does a missing one.
flat-timing: $(CLOCK_TIMING)
	cat $^ > $(CLOCK_DIR)/timing.txt
	grep -E '^(setup slow|hold fast)' $(CLOCK_DIR)/timing.txt
	test $$(grep -c -E '^(setup|hold) [a-z]+ [a-z]+, .*: wns -?[0-9.]+ ps' $(CLOCK_DIR)/timing.txt) -eq \
	  $$(($(words $(CLOCK_TIMING)) * 12))
	! grep -E 'wns -' $(CLOCK_DIR)/timing.txt

$(CLOCK_DIR)/timing_%.txt: $$(call clock_inputs,$$(call clock_word,$$*,1),$$(call clock_word,$$*,2)) \
    flow/scripts/flat_timing.tcl
	mkdir -p $(@D)
	$(call clock_session,$(call clock_word,$*,1),$(call clock_word,$*,2)) MODE=$(call clock_word,$*,2) \
	  PATHS=$(CLOCK_DIR)/paths_$*.txt $(layout) flow/scripts/flat_timing.tcl > $(CLOCK_DIR)/timing_$*.log \
	  || { tail -3 $(CLOCK_DIR)/timing_$*.log; exit 1; }
	grep -E '^(setup|hold) ' $(CLOCK_DIR)/timing_$*.log > $@

# clock arrivals at every sink, cell areas and flavours, one session for each corner in the functional mode
CLOCK_ARRIVALS := $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/arrivals_$(corner).txt)

$(CLOCK_DIR)/arrivals_%.txt: $$(call clock_inputs,$$*,func) flow/scripts/clock_targets.tcl
	mkdir -p $(@D)
	$(call clock_session,$*,func) DATA=$@ $(layout) flow/scripts/clock_targets.tcl > $(CLOCK_DIR)/arrivals_$*.log \
	  || { tail -3 $(CLOCK_DIR)/arrivals_$*.log; exit 1; }

clock-targets: $(CLOCK_ARRIVALS) scripts/judge_clock_targets.py
	$(PYTHON) scripts/judge_clock_targets.py judge --max-insertion $(CLOCK_MAX_INSERTION) --max-skew $(CLOCK_MAX_SKEW) \
	  --max-spread $(CLOCK_MAX_SPREAD) --max-hold-share $(CLOCK_MAX_HOLD_SHARE) \
	  --max-slvt-share $(CLOCK_MAX_SLVT_SHARE) --slices $(CLOCK_SLICES) \
	  $(foreach corner,$(CLOCK_CORNERS),$(corner)=$(CLOCK_DIR)/arrivals_$(corner).txt) | tee $(CLOCK_DIR)/targets.txt

# the sheet of insertion delays at the slice and SRAM clock pins
insertion-sheet: $(CLOCK_ARRIVALS) scripts/judge_clock_targets.py
	$(PYTHON) scripts/judge_clock_targets.py sheet --out $(CLOCK_SHEET) \
	  $(foreach corner,$(CLOCK_CORNERS),$(corner)=$(CLOCK_DIR)/arrivals_$(corner).txt)
