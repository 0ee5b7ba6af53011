{
  "top": "fpb_slice",
  "files": [
    "rtl/fpb_pkg.sv",
    "rtl/bilinear.sv",
    "rtl/clock_gate.sv",
    "rtl/coarse_stepper.sv",
    "rtl/collapse.sv",
    "rtl/coordinate_stepper.sv",
    "rtl/fetch_coarse.sv",
    "rtl/fetch_ctl.sv",
    "rtl/fetch_level.sv",
    "rtl/fpb_slice.sv",
    "rtl/gaze_weight.sv",
    "rtl/mesh_interp.sv",
    "rtl/pix_out.sv",
    "rtl/sample_coarse.sv",
    "rtl/sample_level.sv",
    "rtl/sample_queue.sv",
    "rtl/sampler.sv",
    "rtl/slice_src.sv",
    "rtl/sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fpb_tb",
    "instance": "dut.u_slice0",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/apb_regs.sv",
      "rtl/axi_rd_arb.sv",
      "rtl/axi_wr.sv",
      "rtl/cam_path.sv",
      "rtl/cam_rx.sv",
      "rtl/cfg_cross.sv",
      "rtl/disp_merge.sv",
      "rtl/fill_pipe.sv",
      "rtl/fpb_top.sv",
      "rtl/frame_ctl.sv",
      "rtl/horizontal_filter.sv",
      "rtl/job_queue.sv",
      "rtl/mesh_store.sv",
      "rtl/pyr_build.sv",
      "rtl/request_cross.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_2048x39.sv",
      "rtl/status_cross.sv",
      "rtl/status_gather.sv",
      "rtl/toggle_cross.sv",
      "rtl/window_lane.sv",
      "rtl/write_stream.sv",
      "tb/apb_master.sv",
      "tb/axi_dram.sv",
      "tb/cam_source.sv",
      "tb/disp_sink.sv",
      "tb/fpb_tb.sv"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=tilt5 +seed=2",
      "+test=ramp +seed=3",
      "+test=zoom_out +seed=4",
      "+test=gaze_edge +seed=5",
      "+test=bursts +seed=6",
      "+test=backpressure +seed=7",
      "+test=reset_clk +seed=8",
      "+test=reset_pclk +seed=9",
      "+test=axi_err +seed=10",
      "+test=mesh_write +seed=11",
      "+test=cam_resync +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fpb_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fpb_slice/config.mk",
    "sdc": [
      "constraints/fpb_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
