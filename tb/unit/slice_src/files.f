rtl/fpb_pkg.sv
tb/models/ICGx2_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/coordinate_stepper.sv
rtl/coarse_stepper.sv
rtl/mesh_interp.sv
rtl/fetch_level.sv
rtl/fetch_coarse.sv
rtl/fetch_ctl.sv
rtl/bilinear.sv
rtl/sample_level.sv
rtl/sample_queue.sv
rtl/sample_coarse.sv
rtl/sampler.sv
rtl/slice_src.sv
tb/unit/slice_src/tb_slice_src.sv
