# fpb_slice: the hardened slice, placed four times in fpb_top.
# Port budgets of the slice follow from the top's floorplan and are not fixed here.
kind = "block"
kit = "asap7"
# planned size 25,000 cells; the ceiling is twice that
cells = 50000

[limits]
# 3% static drop per rail, shared as 1% in the slice and 2% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.943

# functional mode: 1.06 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# SRAM power for static IR analysis (an estimate on the abstract model)
[power]
macro_mw.fakeram_256x128 = 5.0

# outline at 54% utilization of cells, taps and SRAMs, from the frozen netlist (183.924 x 199.26 um)
[[goal]]
figure = "die_area_um2"
max = 36700
