{
  "top": "fpb_slice",
  "files": [
    "build/src/rtl/fpb_pkg.sv",
    "build/src/rtl/bilinear.sv",
    "build/src/rtl/clock_gate.sv",
    "build/src/rtl/coarse_stepper.sv",
    "build/src/rtl/collapse.sv",
    "build/src/rtl/coordinate_stepper.sv",
    "build/src/rtl/fetch_coarse.sv",
    "build/src/rtl/fetch_ctl.sv",
    "build/src/rtl/fetch_level.sv",
    "build/src/rtl/fpb_slice.sv",
    "build/src/rtl/gaze_weight.sv",
    "build/src/rtl/mesh_interp.sv",
    "build/src/rtl/pix_out.sv",
    "build/src/rtl/sample_coarse.sv",
    "build/src/rtl/sample_level.sv",
    "build/src/rtl/sample_queue.sv",
    "build/src/rtl/sampler.sv",
    "build/src/rtl/slice_src.sv",
    "build/src/rtl/sram_256x128.sv"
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
      "build/src/tests/cases"
    ],
    "seconds": 40,
    "files": [
      "build/src/rtl/sync_2ff.sv",
      "build/src/rtl/apb_regs.sv",
      "build/src/rtl/axi_rd_arb.sv",
      "build/src/rtl/axi_wr.sv",
      "build/src/rtl/cam_path.sv",
      "build/src/rtl/cam_rx.sv",
      "build/src/rtl/cfg_cross.sv",
      "build/src/rtl/disp_merge.sv",
      "build/src/rtl/fill_pipe.sv",
      "build/src/rtl/fpb_top.sv",
      "build/src/rtl/frame_ctl.sv",
      "build/src/rtl/horizontal_filter.sv",
      "build/src/rtl/job_queue.sv",
      "build/src/rtl/mesh_store.sv",
      "build/src/rtl/pyr_build.sv",
      "build/src/rtl/request_cross.sv",
      "build/src/rtl/reset_sync.sv",
      "build/src/rtl/sram_2048x39.sv",
      "build/src/rtl/status_cross.sv",
      "build/src/rtl/status_gather.sv",
      "build/src/rtl/toggle_cross.sv",
      "build/src/rtl/window_lane.sv",
      "build/src/rtl/write_stream.sv",
      "build/src/tb/apb_master.sv",
      "build/src/tb/axi_dram.sv",
      "build/src/tb/cam_source.sv",
      "build/src/tb/disp_sink.sv",
      "build/src/tb/fpb_tb.sv"
    ],
    "plusargs": [
      "+test=workload,intake +seed=1 +cases=build/src/tests/cases",
      "+test=tilt5 +seed=2 +cases=build/src/tests/cases",
      "+test=ramp,minify +seed=3 +cases=build/src/tests/cases",
      "+test=zoom_out +seed=4 +cases=build/src/tests/cases",
      "+test=gaze_edge,stale +seed=5 +cases=build/src/tests/cases",
      "+test=bursts,err_events +seed=6 +cases=build/src/tests/cases",
      "+test=backpressure +seed=7 +cases=build/src/tests/cases",
      "+test=reset_clk,guard_reset_clk +seed=8 +cases=build/src/tests/cases",
      "+test=reset_pclk,guard_reset_pclk +seed=9 +cases=build/src/tests/cases",
      "+test=axi_err,guard_race +seed=10 +cases=build/src/tests/cases",
      "+test=mesh_write,guard_sweep +seed=11 +cases=build/src/tests/cases",
      "+test=cam_resync,guard_steps +seed=12 +cases=build/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/src/model/fpb_model.py",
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
