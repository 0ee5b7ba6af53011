{
  "top": "fpb_top",
  "files": [
    "rtl/fpb_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/axi_rd_arb.sv",
    "rtl/axi_wr.sv",
    "rtl/bilinear.sv",
    "rtl/cam_path.sv",
    "rtl/cam_rx.sv",
    "rtl/cfg_cross.sv",
    "rtl/clock_gate.sv",
    "rtl/coarse_stepper.sv",
    "rtl/collapse.sv",
    "rtl/coordinate_stepper.sv",
    "rtl/disp_merge.sv",
    "rtl/fetch_coarse.sv",
    "rtl/fetch_ctl.sv",
    "rtl/fetch_level.sv",
    "rtl/fill_pipe.sv",
    "rtl/fpb_slice.sv",
    "rtl/fpb_top.sv",
    "rtl/frame_ctl.sv",
    "rtl/gaze_weight.sv",
    "rtl/horizontal_filter.sv",
    "rtl/job_queue.sv",
    "rtl/mesh_interp.sv",
    "rtl/mesh_store.sv",
    "rtl/pix_out.sv",
    "rtl/pyr_build.sv",
    "rtl/request_cross.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_coarse.sv",
    "rtl/sample_level.sv",
    "rtl/sample_queue.sv",
    "rtl/sampler.sv",
    "rtl/slice_src.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x128.sv",
    "rtl/status_cross.sv",
    "rtl/status_gather.sv",
    "rtl/sync_2ff.sv",
    "rtl/toggle_cross.sv",
    "rtl/window_lane.sv",
    "rtl/write_stream.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fpb_tb",
    "files": [
      "tb/apb_master.sv",
      "tb/axi_dram.sv",
      "tb/cam_source.sv",
      "tb/disp_sink.sv",
      "tb/fpb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fpb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fpb_top/config.mk",
    "sdc": [
      "constraints/fpb_top.func.sdc"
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
