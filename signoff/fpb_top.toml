# The supply feed points come from the layout's bumps, in a file of their own that scripts/power_sources.py writes.
include = ["signoff/fpb_top.limits.toml", "signoff/fpb_top.power.toml"]
design = "designs/fpb_top.json"

[files]
synth = "build/fpb_top/synth/fpb_top.v"
def = "build/fpb_top/final/fpb_top.def"
gds = "build/fpb_top/final/fpb_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/fpb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpb_top.shift.sdc"]

[[macro]]
name = "fpb_slice"
lef = "build/fpb_top/abstract/fpb_slice.lef"
gds = "build/fpb_top/abstract/fpb_slice.gds"
lib = { slow = "build/fpb_top/abstract/fpb_slice_slow.lib", typical = "build/fpb_top/abstract/fpb_slice_typical.lib", fast = "build/fpb_top/abstract/fpb_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

# scan is stitched in the layout; the RTL declares the ports with the outputs tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
