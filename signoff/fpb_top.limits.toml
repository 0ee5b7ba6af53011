# fpb_top: four fpb_slice placements, the pyramid builder, the AXI4 master and the display merge.
kind = "block"
kit = "asap7"
# planned size of the top's own logic 14,000 cells; the ceiling is twice that
cells = 28000

[limits]
# 3% static drop per rail, shared as 2% in the top and 1% in the slice
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.943

# functional mode: main clock 1.06 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# functional mode: APB clock 100 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# camera AXI4-Stream inputs, from the adjacent ISP
[[timing.port]]
name = ["cam0_*", "cam1_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# display AXI4-Stream outputs
[[timing.port]]
name = ["disp0_*", "disp1_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# 256-bit AXI4 master to the NoC
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# APB slave, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# any other port in functional mode takes the tightest interface budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan shift at 100 MHz: half a cycle on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAM power for static IR analysis (estimates on the abstract models)
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_2048x39 = 8.0

# sustained display throughput: 2.65 Gpx/s at 1.06 GHz is 2.51 pixels a cycle over both streams
[[goal]]
figure = "bench_display_px_per_cycle"
min = 2.51

# sustained camera intake: 2 x 2,048 x 2,048 at 90 Hz at 1.06 GHz is 0.72 pixels a cycle over both ports
[[goal]]
figure = "bench_camera_px_per_cycle"
min = 0.72

# 3:2 outline around the quad of slices at 54% utilization, with 12 um plain channels (706.32 x 470.88 um)
[[goal]]
figure = "die_area_um2"
max = 333000
