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
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, and each slice's scan inputs are then fed from the top's chains rather than from the scan input ports; with scan_en at 0 a slice reads no scan input"

[[allow]]
what = "constant_output"
names = ["m_axi_arsize*", "m_axi_arburst*", "m_axi_arlock", "m_axi_arcache*", "m_axi_arprot*", "m_axi_arqos*",
  "m_axi_awsize*", "m_axi_awburst*", "m_axi_awlock", "m_axi_awcache*", "m_axi_awprot*", "m_axi_awqos*",
  "m_axi_awid*", "m_axi_wstrb*"]
reason = "every burst is INCR with 32-byte beats and all strobes set, writes use ID 0, and lock, cache, protection and QoS are fixed, as the DRAM port of the interface specification states"

[[allow]]
what = "constant_output"
names = ["m_axi_wdata[30]", "m_axi_wdata[31]", "m_axi_wdata[62]", "m_axi_wdata[63]", "m_axi_wdata[94]", "m_axi_wdata[95]",
  "m_axi_wdata[126]", "m_axi_wdata[127]", "m_axi_wdata[158]", "m_axi_wdata[159]", "m_axi_wdata[190]", "m_axi_wdata[191]",
  "m_axi_wdata[222]", "m_axi_wdata[223]", "m_axi_wdata[254]", "m_axi_wdata[255]"]
reason = "bits 31 and 30 of each pixel word of a write beat are 0, since every pixel in DRAM has the camera's format {2'b00, R, G, B} (interface document, DRAM layout); the write data leave the two entries of 240 bits through a multiplexer, with these bits tied"

[[allow]]
what = "unread_input"
names = ["apb_pstrb*", "cam0_tdata[30]", "cam0_tdata[31]", "cam1_tdata[30]", "cam1_tdata[31]", "m_axi_bid*",
  "m_axi_rresp[0]"]
reason = "APB write strobes are ignored and every write updates the whole register; a camera pixel's two top bits are 0 by the format; writes use ID 0 only, so the response ID carries nothing; and with no exclusive access only bit 1 of the read response, which marks SLVERR and DECERR, is needed"

# clock-domain crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cross.u_cross.request", "u_cfg_cross.u_cross.acknowledge", "u_commit_cross.request",
  "u_commit_cross.acknowledge", "u_status_cross.u_cross.request", "u_status_cross.u_cross.acknowledge",
  "u_main_reset.count[4]", "u_apb_reset.count[4]"]
modes = ["func"]
reason = "request and acknowledge of the four-phase handshakes that carry the configuration and the mesh commit from pclk to clk and the status back, and each domain's released reset into the other domain, each into two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "the asynchronous resets of clk and pclk, each released through its domain's two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cross.u_cross.hold", "u_status_cross.u_cross.hold", "u_apb.mesh_data", "u_apb.mesh_addr"]
modes = ["func"]
reason = "words held still while a handshake's request or acknowledge is up, and taken in the other domain only when the synchronised request or acknowledge says so; the mesh commit's address and data stay in the APB registers, since the APB write that starts the commit holds PREADY low until the acknowledge has returned, and no other access can come before it"

[[crossing]]
scheme = "other"
from = ["u_mesh.commit_ok"]
to = ["u_apb.commit_ok_held"]
modes = ["func"]
reason = "the mesh's answer to a commit, set before the mesh acknowledges and held until the next commit; pclk copies it every cycle and reads the copy only once the acknowledge has passed its two synchroniser stages (commit_done), by which time the copy has settled"

[[crossing]]
scheme = "static"
from = ["u_slice*.pix_data"]
modes = ["func"]
reason = "bits 31 and 30 of a slice's pixel are 0 by the pixel format and are tied low inside the slice, so the slice's timing view gives them no clock"
