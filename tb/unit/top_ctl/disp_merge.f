rtl/disp_merge.sv
tb/unit/top_ctl/tb_disp_merge.sv
