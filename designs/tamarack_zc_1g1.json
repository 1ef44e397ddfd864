{
  "top": "tamarack_zc",
  "files": [
    "rtl/tamarack_zc_pkg.sv",
    "rtl/tamarack_zc_clock_gate.sv",
    "rtl/tamarack_zc_sram.sv",
    "rtl/tamarack_zc_reset.sv",
    "rtl/tamarack_zc_decoder.sv",
    "rtl/tamarack_zc_matcher.sv",
    "rtl/tamarack_zc_allocator.sv",
    "rtl/tamarack_zc_config.sv",
    "rtl/tamarack_zc_residual.sv",
    "rtl/tamarack_zc_column_lane.sv",
    "rtl/tamarack_zc_evictor.sv",
    "rtl/tamarack_zc_packer.sv",
    "rtl/tamarack_zc.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tamarack_zc_tb",
    "files": ["tb/tamarack_zc_model_pkg.sv", "tb/tamarack_zc_tb_pkg.sv", "tb/tamarack_zc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=hazard", "+test=ops", "+test=backpressure", "+test=reset",
                 "+test=reopen", "+test=directed", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tamarack_zc_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
