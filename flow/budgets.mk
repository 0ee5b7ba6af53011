.PHONY: port-budgets

# worst flat slack through each slice port group, setup at SS and hold at FF in both modes, beside the slice's budgets
BUDGET_DIR ?= $(CLOCK_DIR)
BUDGET_SHEET ?= doc/slice_port_budgets.csv
BUDGET_RUN ?=
BUDGET_MODES := func shift
BUDGET_SESSIONS := $(foreach mode,$(BUDGET_MODES),slow_$(mode) fast_$(mode))
BUDGET_REPORTS := $(foreach session,$(BUDGET_SESSIONS),$(BUDGET_DIR)/budgets_$(session).txt)
BUDGET_SDCS := $(foreach mode,$(BUDGET_MODES),constraints/fpb_slice.$(mode).sdc)
BUDGET_DEF = $(TOP_FINAL)/fpb_top.def
BUDGET_LEF = $(SLICE_VIEWS_DIR)/fpb_slice.lef

# The final files are named by their real paths, which are not the names that the layout rules make, so that make
# compares their dates but never rebuilds a layout or flat timing for the budgets. A missing file is left to the
# session or the script, which names it and stops.
budget_inputs = $(realpath $(CLOCK_NETLISTS) $(call clock_spef,$(1)) $(call clock_block_parasitics,$(1)) \
  $(clock_libs_$(1))) $(call clock_sdc,$(2)) flow/scripts/flat_design.tcl

$(BUDGET_DIR)/budgets_%.txt: $$(call budget_inputs,$$(call clock_word,$$*,1),$$(call clock_word,$$*,2)) \
    flow/scripts/port_budgets.tcl
	mkdir -p $(@D)
	$(call clock_session,$(call clock_word,$*,1),$(call clock_word,$*,2)) MODE=$(call clock_word,$*,2) REPORT=$@ \
	  $(layout) flow/scripts/port_budgets.tcl > $(BUDGET_DIR)/budgets_$*.log \
	  || { tail -3 $(BUDGET_DIR)/budgets_$*.log; exit 1; }

# The run is named by hand (BUDGET_RUN=r76), since the build does not record it.
port-budgets: $(BUDGET_REPORTS) $(BUDGET_SDCS) signoff/fpb_slice.toml $(realpath $(BUDGET_DEF) $(BUDGET_LEF)) \
    scripts/port_budgets.py
	$(PYTHON) scripts/port_budgets.py --run '$(BUDGET_RUN)' \
	  $(foreach mode,$(BUDGET_MODES),--sdc $(mode)=constraints/fpb_slice.$(mode).sdc) \
	  --signoff signoff/fpb_slice.toml --def $(BUDGET_DEF) --lef $(BUDGET_LEF) --out $(BUDGET_SHEET) \
	  $(foreach session,$(BUDGET_SESSIONS),$(session)=$(BUDGET_DIR)/budgets_$(session).txt)
