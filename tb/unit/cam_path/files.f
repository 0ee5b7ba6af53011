rtl/fpb_pkg.sv
tb/models/ICGx2_ASAP7_75t_R.sv
tb/models/fakeram7_2048x39.sv
rtl/clock_gate.sv
rtl/sram_2048x39.sv
rtl/cam_rx.sv
rtl/horizontal_filter.sv
rtl/job_queue.sv
rtl/window_lane.sv
rtl/pyr_build.sv
rtl/write_stream.sv
rtl/axi_wr.sv
rtl/cam_path.sv
tb/unit/cam_path/tb_cam_path.sv
