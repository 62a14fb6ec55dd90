{
  "top": "lutmm_tile",
  "files": [
    "rtl/lutmm_pkg.sv",
    "rtl/lutmm_clock_gate.sv",
    "rtl/lutmm_table.sv",
    "rtl/lutmm_table_builder.sv",
    "rtl/lutmm_weight_input.sv",
    "rtl/lutmm_tile_control.sv",
    "rtl/lutmm_lane.sv",
    "rtl/lutmm_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.83333, "target_ns": 0.83333}],
  "reset": {"port": "core_reset", "active": "high", "sync": true},
  "bench": {
    "top": "lutmm_tile_tb",
    "files": ["tb/lutmm_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2 +bits=4",
      "+test=sparse +seed=3",
      "+test=full +seed=4",
      "+test=fifo +seed=5",
      "+test=reset +seed=6",
      "+test=sustained"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lutmm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/lutmm_tile.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
