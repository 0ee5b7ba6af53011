.PHONY: handoff handoff-slice handoff-top

# hand-off of both routed levels, one folder each, for chip integration
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SLICE := $(HANDOFF)/fpb_slice
HANDOFF_TOP := $(HANDOFF)/fpb_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_LIST := manifest.txt

# The list names the run, so a hand-off without a run name stops before anything is built.
ifneq ($(filter handoff%,$(MAKECMDGOALS)),)
ifeq ($(strip $(HANDOFF_RUN)),)
$(error name the hand-off run: make $(MAKECMDGOALS) HANDOFF_RUN=NAME)
endif
endif

handoff: handoff-slice handoff-top

handoff-slice: $(HANDOFF_SLICE)/$(HANDOFF_LIST)

handoff-top: $(HANDOFF_TOP)/$(HANDOFF_LIST)

# A folder's list goes before anything in it is written again, so that a list is never left beside other files.
handoff_open = mkdir -p $(1) $(HANDOFF_WORK)/$(notdir $(1)) && rm -f $(1)/$(HANDOFF_LIST)

# typical-corner copies of the SRAM views, so that a session holding all three corners reads each once
HANDOFF_LIB := $(HANDOFF_WORK)/lib

$(HANDOFF_LIB)/%_typical.lib: $(ASAP7_LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed 's/^library( *$* *)/library($*_typical)/' $< > $@

# libraries by corner
HANDOFF_SLICE_LIBS_slow = $(SLICE_SLOW_LIBS)
HANDOFF_SLICE_LIBS_typical = $(ASAP7_TYPICAL_LIBS) $(HANDOFF_LIB)/fakeram_256x128_typical.lib
HANDOFF_SLICE_LIBS_fast = $(SLICE_FAST_LIBS)
HANDOFF_TOP_CELL_LIBS_slow = $(filter-out $(TOP_ABSTRACT)/%,$(TOP_SLOW_LIBS))
HANDOFF_TOP_CELL_LIBS_typical = $(ASAP7_TYPICAL_LIBS) $(addprefix $(HANDOFF_LIB)/,fakeram_256x128_typical.lib \
  fakeram7_2048x39_typical.lib)
HANDOFF_TOP_CELL_LIBS_fast = $(filter-out $(TOP_ABSTRACT)/%,$(TOP_FAST_LIBS))
HANDOFF_TOP_LIBS_slow = $(TOP_SLOW_LIBS)
HANDOFF_TOP_LIBS_typical = $(HANDOFF_TOP_CELL_LIBS_typical) $(TOP_ABSTRACT)/fpb_slice_typical.lib
HANDOFF_TOP_LIBS_fast = $(TOP_FAST_LIBS)
HANDOFF_SLICE_CELL_COPIES = $(FAST_SRAM_LIB) $(HANDOFF_LIB)/fakeram_256x128_typical.lib
HANDOFF_TOP_CELL_COPIES = $(TOP_FAST_SRAM_LIBS) $(addprefix $(HANDOFF_LIB)/,fakeram_256x128_typical.lib \
  fakeram7_2048x39_typical.lib)

# slice: layout, netlist and the views that the top was built on, as the layout flow wrote them
HANDOFF_SLICE_VIEWS := $(addprefix fpb_slice,.lef .spef $(addsuffix .lib,$(addprefix _,$(HANDOFF_CORNERS))))
HANDOFF_SLICE_FILES := $(addprefix $(HANDOFF_SLICE)/,fpb_slice.gds fpb_slice.v $(HANDOFF_SLICE_VIEWS) \
  $(addsuffix .sdc,$(addprefix fpb_slice.,$(HANDOFF_MODES))))

$(HANDOFF_SLICE)/fpb_slice.gds $(HANDOFF_SLICE)/fpb_slice.v: $(HANDOFF_SLICE)/%: $(SLICE_FINAL)/fpb_slice.gds
	$(call handoff_open,$(@D))
	cp $(SLICE_FINAL)/$* $@

$(addprefix $(HANDOFF_SLICE)/,$(HANDOFF_SLICE_VIEWS)): $(HANDOFF_SLICE)/%: $(SLICE_VIEWS_DIR)/%
	$(call handoff_open,$(@D))
	cp $< $@

# each mode's constraints with the port budgets that the top used
$(HANDOFF_SLICE)/fpb_slice.%.sdc: constraints/fpb_slice.%.sdc $(SLICE_FINAL)/fpb_slice.gds \
    $(SLICE_VIEWS_DIR)/fpb_slice.spef flow/scripts/handoff_sdc.tcl $(HANDOFF_SLICE_CELL_COPIES)
	$(call handoff_open,$(@D))
	SLOW_LIBS='$(HANDOFF_SLICE_LIBS_slow)' TYPICAL_LIBS='$(HANDOFF_SLICE_LIBS_typical)' \
	  FAST_LIBS='$(HANDOFF_SLICE_LIBS_fast)' ODB=$(SLICE_FINAL)/fpb_slice.odb SPEF=$(SLICE_VIEWS_DIR)/fpb_slice.spef \
	  SDC=$< OUT=$@ EXPECTED=$(HANDOFF_WORK)/fpb_slice/fpb_slice.$*.expected.sdc \
	  $(layout) flow/scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/fpb_slice/sdc_$*.log
	grep '^reference' $(HANDOFF_WORK)/fpb_slice/sdc_$*.log

# top: layout, netlist, parasitics, and views written here in one session a corner
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,fpb_top.gds fpb_top.v fpb_top.spef fpb_top.lef \
  $(addsuffix .lib,$(addprefix fpb_top_,$(HANDOFF_CORNERS))) $(addsuffix .sdc,$(addprefix fpb_top.,$(HANDOFF_MODES))))
HANDOFF_TOP_INPUTS = $(TOP_FINAL)/fpb_top.gds $(TOP_FINAL)/fpb_top.spef $(SLICE_VIEWS) $(HANDOFF_TOP_CELL_COPIES)

$(HANDOFF_TOP)/fpb_top.gds $(HANDOFF_TOP)/fpb_top.v: $(HANDOFF_TOP)/%: $(TOP_FINAL)/fpb_top.gds
	$(call handoff_open,$(@D))
	cp $(TOP_FINAL)/$* $@

$(HANDOFF_TOP)/fpb_top.spef: $(TOP_FINAL)/fpb_top.spef
	$(call handoff_open,$(@D))
	cp $< $@

$(HANDOFF_TOP)/fpb_top.lef $(HANDOFF_TOP)/fpb_top_slow.lib &: $(HANDOFF_TOP_INPUTS) $(TOP_SDC) \
    flow/scripts/handoff_views.tcl
	$(call handoff_open,$(HANDOFF_TOP))
	LIBS='$(HANDOFF_TOP_LIBS_slow)' ODB=$(TOP_FINAL)/fpb_top.odb SPEF=$(TOP_FINAL)/fpb_top.spef SDC=$(TOP_SDC) \
	  LIB=$(HANDOFF_TOP)/fpb_top_slow.lib LEF=$(HANDOFF_TOP)/fpb_top.lef WORK=$(HANDOFF_WORK)/fpb_top \
	  $(layout) flow/scripts/handoff_views.tcl > $(HANDOFF_WORK)/fpb_top/views_slow.log

$(HANDOFF_TOP)/fpb_top_typical.lib $(HANDOFF_TOP)/fpb_top_fast.lib: $(HANDOFF_TOP)/fpb_top_%.lib: \
    $(HANDOFF_TOP_INPUTS) $(TOP_SDC) flow/scripts/handoff_views.tcl
	$(call handoff_open,$(HANDOFF_TOP))
	LIBS='$(HANDOFF_TOP_LIBS_$*)' ODB=$(TOP_FINAL)/fpb_top.odb SPEF=$(TOP_FINAL)/fpb_top.spef SDC=$(TOP_SDC) \
	  LIB=$@ WORK=$(HANDOFF_WORK)/fpb_top $(layout) flow/scripts/handoff_views.tcl > $(HANDOFF_WORK)/fpb_top/views_$*.log

# each mode's constraints with the specification's port budgets
$(HANDOFF_TOP)/fpb_top.%.sdc: constraints/fpb_top.%.sdc $(HANDOFF_TOP_INPUTS) flow/scripts/handoff_sdc.tcl
	$(call handoff_open,$(@D))
	SLOW_LIBS='$(HANDOFF_TOP_LIBS_slow)' TYPICAL_LIBS='$(HANDOFF_TOP_LIBS_typical)' FAST_LIBS='$(HANDOFF_TOP_LIBS_fast)' \
	  ODB=$(TOP_FINAL)/fpb_top.odb SPEF=$(TOP_FINAL)/fpb_top.spef SDC=$< OUT=$@ \
	  EXPECTED=$(HANDOFF_WORK)/fpb_top/fpb_top.$*.expected.sdc \
	  $(layout) flow/scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/fpb_top/sdc_$*.log
	grep '^reference' $(HANDOFF_WORK)/fpb_top/sdc_$*.log

# Every view is read back beside the netlist, one session a corner, before a list is written. The top is linked
# with the slice's hand-off views, not with the copies that its layout used.
HANDOFF_SLICE_COMMON := $(filter-out %.lib %.gds,$(HANDOFF_SLICE_FILES))
HANDOFF_TOP_COMMON := $(filter-out %.lib %.gds,$(HANDOFF_TOP_FILES))
handoff_readback_failed = { grep -E 'ERROR|^Error|^readback' $(1); exit 1; }

$(HANDOFF_WORK)/fpb_slice/readback_%.txt: $(HANDOFF_SLICE_COMMON) $(HANDOFF_SLICE)/fpb_slice_%.lib \
    flow/scripts/handoff_readback.tcl
	$(call handoff_open,$(HANDOFF_SLICE))
	rm -f $@
	DESIGN=fpb_slice CORNER=$* LEFS='$(SLICE_LEFS)' LEF=$(HANDOFF_SLICE)/fpb_slice.lef \
	  LIBS='$(HANDOFF_SLICE_LIBS_$*)' LIB=$(HANDOFF_SLICE)/fpb_slice_$*.lib NETLIST=$(HANDOFF_SLICE)/fpb_slice.v \
	  SPEF=$(HANDOFF_SLICE)/fpb_slice.spef SDCS='$(filter %.sdc,$(HANDOFF_SLICE_FILES))' WORK=$(@D) \
	  $(layout) flow/scripts/handoff_readback.tcl > $(@D)/readback_$*.log \
	  || $(call handoff_readback_failed,$(@D)/readback_$*.log)
	grep '^readback' $(@D)/readback_$*.log > $@
	cat $@

$(HANDOFF_WORK)/fpb_top/readback_%.txt: $(HANDOFF_TOP_COMMON) $(HANDOFF_TOP)/fpb_top_%.lib \
    $(HANDOFF_SLICE)/fpb_slice.lef $(HANDOFF_SLICE)/fpb_slice_%.lib flow/scripts/handoff_readback.tcl
	$(call handoff_open,$(HANDOFF_TOP))
	rm -f $@
	DESIGN=fpb_top CORNER=$* LEFS='$(filter-out $(TOP_ABSTRACT)/%,$(TOP_LEFS)) $(HANDOFF_SLICE)/fpb_slice.lef' \
	  LEF=$(HANDOFF_TOP)/fpb_top.lef LIBS='$(HANDOFF_TOP_CELL_LIBS_$*) $(HANDOFF_SLICE)/fpb_slice_$*.lib' \
	  LIB=$(HANDOFF_TOP)/fpb_top_$*.lib NETLIST=$(HANDOFF_TOP)/fpb_top.v SPEF=$(HANDOFF_TOP)/fpb_top.spef \
	  SDCS='$(filter %.sdc,$(HANDOFF_TOP_FILES))' WORK=$(@D) \
	  $(layout) flow/scripts/handoff_readback.tcl > $(@D)/readback_$*.log \
	  || $(call handoff_readback_failed,$(@D)/readback_$*.log)
	grep '^readback' $(@D)/readback_$*.log > $@
	cat $@

# the lists of files, run and commit, written on every call since the run name and the commit may change
$(HANDOFF_SLICE)/$(HANDOFF_LIST): $(HANDOFF_SLICE_FILES) \
    $(addprefix $(HANDOFF_WORK)/fpb_slice/readback_,$(addsuffix .txt,$(HANDOFF_CORNERS))) scripts/handoff_list.py FORCE
	$(PYTHON) scripts/handoff_list.py $(HANDOFF_SLICE) --design fpb_slice --run '$(HANDOFF_RUN)' \
	  --list $(HANDOFF_LIST) --model-sdc $(SLICE_SDC) --readback $(filter %.txt,$(filter $(HANDOFF_WORK)/%,$^))

$(HANDOFF_TOP)/$(HANDOFF_LIST): $(HANDOFF_TOP_FILES) $(HANDOFF_SLICE)/$(HANDOFF_LIST) \
    $(addprefix $(HANDOFF_WORK)/fpb_top/readback_,$(addsuffix .txt,$(HANDOFF_CORNERS))) scripts/handoff_list.py FORCE
	$(PYTHON) scripts/handoff_list.py $(HANDOFF_TOP) --design fpb_top --run '$(HANDOFF_RUN)' \
	  --list $(HANDOFF_LIST) --model-sdc $(TOP_SDC) --readback $(filter %.txt,$(filter $(HANDOFF_WORK)/%,$^)) \
	  --uses $(HANDOFF_SLICE)/$(HANDOFF_LIST)
