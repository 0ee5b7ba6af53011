SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# synthesis: $(call synthesize,TOP,SOURCES,SDC,OUT,BLACKBOXES,LIBERTY,LEF)
define synthesize
mkdir -p $(4)
SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' SYNTH_BLACKBOXES='$(5)' \
  SYNTH_LIBERTY='$(6)' SYNTH_LEF='$(7)' SYNTH_LIBRARY_DIR='$(RTL_DIR)' SYNTH_DONT_USE='$(ASAP7_DONT_USE)' \
  SYNTH_THREADS=$(THREADS) $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(4)/synth.log 2>&1 \
  || { tail -20 $(4)/synth.log; exit 1; }
grep -E '^(Note|Warning).*FLOW-04[0-2]' $(4)/synth.log || true
endef

# Synthesis of the ECO's netlists, with the operators built as an earlier run of the same RTL built them, so that
# the patched netlist keeps the released one's structure wherever the RTL did not change:
# $(call synthesize_like,TOP,SOURCES,SDC,OUT,BLACKBOXES,LIBERTY,LEF,LIBRARY_DIR,CHOICES)
define synthesize_like
mkdir -p $(4)
SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' SYNTH_BLACKBOXES='$(5)' \
  SYNTH_LIBERTY='$(6)' SYNTH_LEF='$(7)' SYNTH_LIBRARY_DIR='$(8)' SYNTH_LIKE='$(9)' SYNTH_DONT_USE='$(ASAP7_DONT_USE)' \
  SYNTH_THREADS=$(THREADS) $(SYNTH_EXE) $(TOOLS_DIR)/synth_eco.tcl > $(4)/synth.log 2>&1 \
  || { tail -20 $(4)/synth.log; exit 1; }
grep -E '^(Note|Warning).*FLOW-0(4[0-2]|63)' $(4)/synth.log || true
endef

# the layout tool runs the stock flow and our own scripts
ORFS_TOOL_VARS = OPENROAD_EXE=$(LAYOUT_EXE)
layout = $(LAYOUT_EXE) -exit -no_splash

# The router's tree builder spends skew on timing unless it is bounded, and builds the clock latency set on a pin as
# skew: $(call layout_tree_options,SKEW)
layout_tree_options = -max_skew $(1) -latency_as_skew

# equivalence of a layout's netlist with the RTL, by way of the synthesized netlist, with scan_en held at 0:
# $(call equivalence,TOP,SYNTH_NETLIST,STAGES,LAYOUT_NETLIST,WORK,SOURCES,LIBERTY)
equivalence = EQUIV_LIBERTY='$(7)' EQUIV_LIBRARY_DIR='$(RTL_DIR)' EQUIV_THREADS=$(THREADS) $(TOOLS_DIR)/equiv.sh $(1) $(2) $(3) $(4) $(5) $(6)

# a netlist in four states, with the cells' timing paths and checks off:
# $(call simulate_netlist,FILELIST,TOP,SEED,THREADS)
simulate_netlist = $(TOOLS_DIR)/simulate.sh $(1) $(2) $(3) -nospecify --threads $(4)

# every tool of the flow is on the path
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_EXE) $(LAYOUT_EXE) $(EQUIV_EXE) $(SIM_EXE); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# the router's own repair on the routed design, as a hook after detailed routing
ROUTED_REPAIR_HOOK = $(abspath $(TOOLS_DIR)/routed_repair.tcl)

# the router's own command for a net's layers, as a procedure that the layout scripts call
NET_LAYERS_HOOK = $(abspath $(TOOLS_DIR)/net_layers.tcl)

# the router's own functional ECO, as a procedure that the ECO's layout script calls
ECO_NETLIST_HOOK = $(abspath $(TOOLS_DIR)/eco_netlist.tcl)
