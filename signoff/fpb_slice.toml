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
