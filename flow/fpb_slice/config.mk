export PLATFORM = asap7
export DESIGN_NAME = fpb_slice
export DESIGN_NICKNAME = fpb_slice

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCRIPT_DIR = $(FLOW_DIR)/scripts

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(FLOW_DIR)/../build/fpb_slice/synth/fpb_slice.v
export SDC_FILE = $(FLOW_DIR)/../constraints/fpb_slice.flow.sdc

# cells and macros
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
# The SRAMs' one view serves both corners. The fast corner reads a renamed copy, since a library of the same
# name is not read twice.
export FAST_SRAM_LIBS ?= $(ADDITIONAL_LIBS)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_SRAM_LIBS)

# floorplan
export CORE_WIDTH_UM = 182
# the mended netlist is 1% larger than the released one, and at 54% its outline would pass the specification's
# 36,700 um2 (36,947 um2, r108)
export TARGET_UTILIZATION = 54.5
export TAP_DISTANCE_UM = 25
export PRE_FLOORPLAN_TCL = $(SCRIPT_DIR)/core_size.tcl
export POST_FLOORPLAN_TCL = $(SCRIPT_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SCRIPT_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(SCRIPT_DIR)/tapcell.tcl
export PDN_TCL = $(SCRIPT_DIR)/pdn.tcl
export SUPPLY_PIN_LAYER = M6

# layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRIPT_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_PINS = 0.52 0.58
export PRE_IO_PLACEMENT_TCL = $(SCRIPT_DIR)/pins.tcl
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(SCRIPT_DIR)/tie_ports.tcl
export PLACE_PINS_ARGS = -exclude top:* -exclude left:* -exclude right:*
