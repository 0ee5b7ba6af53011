tb/models/fakeram_256x128.sv
rtl/sync_2ff.sv
rtl/sram_256x128.sv
rtl/reset_sync.sv
rtl/request_cross.sv
rtl/toggle_cross.sv
rtl/apb_regs.sv
rtl/cfg_cross.sv
rtl/status_cross.sv
rtl/mesh_store.sv
tb/unit/top_ctl/tb_apb_cross.sv
