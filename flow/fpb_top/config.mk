export PLATFORM = asap7
export DESIGN_NAME = fpb_top
export DESIGN_NICKNAME = fpb_top

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR := $(abspath $(TOP_DIR)/..)
SCRIPT_DIR = $(FLOW_DIR)/scripts

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(FLOW_DIR)/../build/fpb_top/synth/fpb_top.v
export SDC_FILE = $(FLOW_DIR)/../constraints/fpb_top.flow.sdc

# cells, SRAMs and the slice's abstract
export ASAP7_USE_VT = RVT LVT
ABSTRACT_DIR ?= $(FLOW_DIR)/../build/fpb_top/abstract
MACRO_LIB_DIR ?= $(FLOW_DIR)/../build/fpb_top/lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
  $(ABSTRACT_DIR)/fpb_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
  $(ABSTRACT_DIR)/fpb_slice_slow.lib
# The SRAMs' one view serves both corners, read at the fast one as a renamed copy, since a library of the same
# name is not read twice.
export FAST_MACRO_LIBS ?= $(MACRO_LIB_DIR)/fakeram_256x128_fast.lib $(MACRO_LIB_DIR)/fakeram7_2048x39_fast.lib \
  $(ABSTRACT_DIR)/fpb_slice_fast.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# floorplan
# The north strip holds the read arbiter beside the AXI read pins, and a strip of 12 um gave it too few tracks.
# The keep-out on the midline stays in the spine while the strips differ by 16 um at most.
export NORTH_STRIP_UM = 24
export SOUTH_STRIP_UM = 12
export SPINE_UM = 36
export CHANNEL_UM = 12
export KEEPOUT_UM = 20
export TAP_DISTANCE_UM = 25
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SCRIPT_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export PRE_MACRO_PLACE_TCL = $(TOP_DIR)/keepout.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/fences.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(TOP_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/bumps.tcl

# layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/scan_tails.tcl
export SCAN_CHAINS = 17
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins.tcl
export PLACE_DENSITY = 0.6
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/place_post.tcl
# the fill broadcast's repeaters in the plain channel, one for each full segment between those at its ends
export CHANNEL_SEGMENT_UM = 100
export DONT_BUFFER_PORTS = 1
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/repair.tcl
