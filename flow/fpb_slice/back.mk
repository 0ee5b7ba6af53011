include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# wire values, clock wires on M5
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/fpb_slice/parasitics.tcl

# clock tree
# The tree's buffers are LVT, which takes about 50 ps off the insertion delay against the default RVT ones.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(SLICE_TREE_OPTIONS)
export SRAM_CLOCK_LEAD_PS = 50
export PRE_CTS_TCL = $(FLOW_DIR)/fpb_slice/cts_pre.tcl

# repair after the tree, against the port budgets that follow it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/fpb_slice/cts_post.tcl
export SLICE_FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
