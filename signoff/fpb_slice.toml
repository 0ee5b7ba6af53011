include = "signoff/fpb_slice.limits.toml"
design = "designs/fpb_slice.json"

[files]
synth = "build/fpb_slice/synth/fpb_slice.v"
def = "build/fpb_slice/final/fpb_slice.def"
gds = "build/fpb_slice/final/fpb_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/fpb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpb_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# slice port budgets: 40% of the period outside the slice in each direction (plan, "Slice port budgets")
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the top's row-window SRAMs, which the slice's bench runs around it
[[macro]]
name = "fakeram7_2048x39"

# scan is stitched in the layout; the RTL declares the ports with the outputs tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["pix_data[30]", "pix_data[31]"]
reason = "a pixel is {2'b00, R, G, B}, so its two top bits are 0 by the format"

[[allow]]
what = "unread_input"
names = ["cfg_disp_width[0]"]
reason = "the slice works on half the display width, which is a multiple of 256, so bit 0 of the width is never read"
