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
