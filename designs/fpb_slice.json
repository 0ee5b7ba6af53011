{
  "top": "fpb_slice",
  "files": ["rtl/fpb_pkg.sv", "rtl/clock_gate.sv", "rtl/sram_256x128.sv", "rtl/fpb_slice.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "fpb_tb", "instance": "dut.u_slice0", "inc": [], "data": ["tests/cases"], "seconds": 40,
            "files": ["rtl/sync_2ff.sv", "rtl/sram_2048x39.sv", "rtl/cam_path.sv", "rtl/fpb_top.sv", "tb/fpb_tb.sv"],
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/fpb_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/fpb_slice/config.mk", "sdc": ["constraints/fpb_slice.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
