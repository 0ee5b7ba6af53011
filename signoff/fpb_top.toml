# The supply feed points come from the layout's bumps, in a file of their own that scripts/power_sources.py writes.
include = ["signoff/fpb_top.limits.toml", "signoff/fpb_top.power.toml"]
design = "designs/fpb_top.json"
# the assembly holds about 280,000 cells with its four slices, against 49,000 in the slice alone
patience = 4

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

[[allow]]
what = "constant_output"
names = ["m_axi_arsize*", "m_axi_arburst*", "m_axi_arlock", "m_axi_arcache*", "m_axi_arprot*", "m_axi_arqos*",
  "m_axi_awsize*", "m_axi_awburst*", "m_axi_awlock", "m_axi_awcache*", "m_axi_awprot*", "m_axi_awqos*",
  "m_axi_awid*", "m_axi_wstrb*"]
reason = "every burst is INCR with 32-byte beats and all strobes set, writes use ID 0, and lock, cache, protection and QoS are fixed, as the DRAM port of the interface specification states"

[[allow]]
what = "unread_input"
names = ["apb_pstrb*", "cam0_tdata[30]", "cam0_tdata[31]", "cam1_tdata[30]", "cam1_tdata[31]", "m_axi_bid*",
  "m_axi_rresp[0]"]
reason = "APB write strobes are ignored and every write updates the whole register; a camera pixel's two top bits are 0 by the format; writes use ID 0 only, so the response ID carries nothing; and with no exclusive access only bit 1 of the read response, which marks SLVERR and DECERR, is needed"
