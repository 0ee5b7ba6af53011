include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# wire values, clock wires on M5
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/fpb_slice/parasitics.tcl

# clock tree
# The trunk and H-tree to the slices are placed by hand, and the tree builder makes the top's own trees below the hub
# and on the APB clock, with LVT buffers.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(TOP_TREE_OPTIONS)
export SRAM_CLOCK_LEAD_PS = 50
# After routing, the regional trees came out 30 ps later than their estimate and the slice clock pins 16 ps later.
export TOP_CLOCK_ALLOWANCE_PS = 14
# The mesh SRAMs' own clock buffers came out 11 ps earlier to 6 ps later than their estimate, against the 30 ps that
# the regional trees grew, which made their lead about 75 ps and the skew across the domain 110.7 ps at SS. They aim
# this much closer to their region's estimate.
export SRAM_CLOCK_ALLOWANCE_PS = 25
# Routing adds more to some regions' clock than the placement's estimate foretells: the long feeds grow most, the
# south region's feed at the trunk's foot least. Measured on the routed top against the estimate that balanced it
# (r85), in ps at SS; the tree is the slices' flops.
export CLOCK_REGION_ALLOWANCE_PS = tree 44 west 51 north 69 spine 28 south 4 east 49
export PRE_CTS_TCL = $(TOP_DIR)/clock_trunk.tcl

# repair after the tree, against the port budgets that follow it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/cts_post.tcl
export TOP_FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# repair on extracted parasitics after detailed routing, in ps
# The repair's own extraction left the AXI read inputs with 10 ps of hold, which sign-off's read as -6 ps. Its setup
# figures run about 11 ps kinder than sign-off's: with a margin of 5 ps the camera inputs missed by 6 ps (r53).
export POST_DETAIL_ROUTE_TCL = $(TOP_DIR)/route_post.tcl
export ROUTED_HOLD_MARGIN = 18
export ROUTED_SETUP_MARGIN = 20
# hold ECO on the AXI inputs that flat timing reads tighter, in ps of the top's own reading (flat timing read 11 to
# 17 ps less on these paths), and a delay cell costs about 37 ps of setup at SS
export ECO_HOLD_PORTS = m_axi_arready m_axi_rvalid
export ECO_HOLD_TARGET_PS = 30
export ECO_SETUP_FLOOR_PS = 50
export ECO_HOLD_CELL = HB1xp67_ASAP7_75t_R
# flat ECO against the assembly's flat reading, in ps: hold misses below the target get a delay cell where setup at
# SS keeps the floor in both readings; the port whose first point gives the clock arrival behind the budgets
export FLAT_ECO_TARGET_PS = 5
export FLAT_ECO_FLOOR_PS = 55
export FLAT_ECO_PORT = m_axi_wready
export FLAT_SDC_DIR = $(FLOW_DIR)/../constraints

# M8 and M9 carry the grid and have no resistance in the platform's values
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_rc.tcl

# the routed slice's layout, merged into the GDS
export ADDITIONAL_GDS = $(ABSTRACT_DIR)/fpb_slice.gds
