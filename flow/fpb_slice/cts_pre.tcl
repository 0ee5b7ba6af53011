# The SRAM clock pins are clocked ahead of the registers that drive their inputs, so that hold into the SRAMs is met
# by skew rather than by buffers. The tree builder takes this latency as skew to build.
set srams [get_cells -filter "ref_name == fakeram_256x128"]
set_clock_latency -$::env(SRAM_CLOCK_LEAD_PS) [get_pins -of_objects $srams -filter "name == clk"]
