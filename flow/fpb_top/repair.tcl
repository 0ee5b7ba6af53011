# The detailed placement step loads the design without the don't-use list, and the repair would size cells down
# into barred ones.
set_dont_use $::env(DONT_USE_CELLS)

# Setup repair once the cells are legal. The top's long runs between pins, spine and west region are bought with
# buffers here rather than left for the clock tree step. Hold waits for the tree, which clocks the SRAMs early.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
