{
  "top": "lutmm",
  "files": [
    "rtl/lutmm_pkg.sv",
    "rtl/lutmm_sync.sv",
    "rtl/lutmm_reset_sync.sv",
    "rtl/lutmm_clock_gate.sv",
    "rtl/lutmm_table.sv",
    "rtl/lutmm_table_builder.sv",
    "rtl/lutmm_weight_input.sv",
    "rtl/lutmm_tile_control.sv",
    "rtl/lutmm_lane.sv",
    "rtl/lutmm_tile.sv",
    "rtl/lutmm_cmd_stage.sv",
    "rtl/lutmm_act_distributor.sv",
    "rtl/lutmm_sequencer.sv",
    "rtl/lutmm_credit_pipe.sv",
    "rtl/lutmm_config_crossing.sv",
    "rtl/lutmm_apb_regs.sv",
    "rtl/lutmm_spine_pair.sv",
    "rtl/lutmm_spine_half.sv",
    "rtl/lutmm_spine_total.sv",
    "rtl/lutmm_spine_port.sv",
    "rtl/lutmm_spine.sv",
    "rtl/lutmm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "lutmm_tb",
    "files": [
      "tb/lutmm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=gaps +seed=1",
      "+test=credits,stall",
      "+test=rate",
      "+test=registers",
      "+test=config",
      "+test=switch",
      "+test=core_reset +seed=3",
      "+test=apb_reset +seed=4",
      "+test=resets +seed=5",
      "+test=resets +seed=6"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lutmm_model.py",
  "macros": ["lutmm_tile"],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/lutmm.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}