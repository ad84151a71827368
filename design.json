{
  "top": "funicular_tfb",
  "files": [
    "rtl/tfb_pkg.sv",
    "rtl/tfb_sync.sv",
    "rtl/tfb_reset_sync.sv",
    "rtl/tfb_clock_gate.sv",
    "rtl/tfb_sram.sv",
    "rtl/tfb_io_in.sv",
    "rtl/tfb_dl.sv",
    "rtl/tfb_vs_lane.sv",
    "rtl/tfb_vs.sv",
    "rtl/tfb_notch.sv",
    "rtl/tfb_fir.sv",
    "rtl/tfb_kick.sv",
    "rtl/tfb_io_out.sv",
    "rtl/tfb_ctrl.sv",
    "rtl/tfb_regs.sv",
    "rtl/funicular_tfb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "clk_fabric", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": false}],
  "bench": {
    "top": "funicular_tfb_tb",
    "files": ["tb/funicular_tfb_tb.sv"],
    "inc": [],
    "data": ["tests/cases", "tests/vectors_12500ps"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=limits",
      "+test=swaps",
      "+test=errors",
      "+test=startup",
      "+test=interlock",
      "+test=ahb",
      "+test=resets",
      "+test=review_priming",
      "+test=review_commit",
      "+test=review_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tfb_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/funicular_tfb/setup.tcl", "sdc": ["constraints/funicular_tfb_func.sdc"]},
  "goal": {"figure": "throughput_mslots", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
