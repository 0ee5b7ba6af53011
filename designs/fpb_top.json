{
  "top": "fpb_top",
  "files": ["rtl/fpb_pkg.sv", "rtl/sync_2ff.sv", "rtl/clock_gate.sv", "rtl/sram_256x128.sv", "rtl/sram_2048x39.sv",
            "rtl/cam_path.sv", "rtl/fpb_slice.sv", "rtl/fpb_top.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
             {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "fpb_tb", "files": ["tb/fpb_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/fpb_model.py",
  "macros": ["fakeram_256x128", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/fpb_top/config.mk", "sdc": ["constraints/fpb_top.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
