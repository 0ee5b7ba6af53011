tb/models/fakeram_256x128.sv
rtl/fpb_pkg.sv
rtl/sram_256x128.sv
rtl/mesh_store.sv
rtl/axi_rd_arb.sv
rtl/fill_pipe.sv
tb/unit/top_ctl/tb_rd_arb.sv
