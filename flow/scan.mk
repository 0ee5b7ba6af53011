.PHONY: scan-slice scan-top

SCAN_KIT ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_MODELS := $(sort $(wildcard tb/models/*.sv))
SCAN_THREADS ?= 4
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 1200

# $(call scan_shift,TOP,OUT,OPTIONS): bench written into OUT and run, which passes only on its last line saying that
# no chain failed
define scan_shift
rm -rf $(2)
mkdir -p $(2)
$(PYTHON) scripts/scan_shift.py --top $(1) --netlist $(NETLIST) --chains $(CHAINS) \
  --sdc constraints/$(1).shift.sdc --kit $(SCAN_KIT) --models $(SCAN_MODELS) --out $(2) $(3)
timeout $(SCAN_TIMEOUT) $(call simulate_netlist,$(2)/files.f,tb,$(SCAN_SEED),$(SCAN_THREADS)) > $(2)/sim.log 2>&1 \
  || { grep -E '^(chain|scan shift)' $(2)/sim.log || tail -20 $(2)/sim.log; echo "scan shift of $(1) failed"; exit 1; }
grep -E '^(chain|scan shift)' $(2)/sim.log
tail -n 1 $(2)/sim.log | grep -q '^scan shift of $(1): [0-9]* chains passed, 0 failed$$'
endef

SCAN_SLICE_NETLIST := $(BUILD)/fpb_slice/final/fpb_slice.v
SCAN_SLICE_CHAINS := $(BUILD)/fpb_slice/place/scan_chains.txt

scan-slice: NETLIST ?= $(SCAN_SLICE_NETLIST)
scan-slice: CHAINS ?= $(SCAN_SLICE_CHAINS)
scan-slice:
	$(call scan_shift,fpb_slice,$(BUILD)/fpb_slice/scan)

# The top reads the routed slice's netlist for its four slices.
scan-top: NETLIST ?= $(BUILD)/fpb_top/final/fpb_top.v
scan-top: CHAINS ?= $(BUILD)/fpb_top/place/scan_chains.txt
scan-top: SCAN_TOP_OUT ?= $(BUILD)/fpb_top/scan
scan-top:
	$(call scan_shift,fpb_top,$(SCAN_TOP_OUT),--block fpb_slice $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS))
