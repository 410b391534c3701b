{
  "top": "wred_partition",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/state_ram.sv",
    "rtl/common/curve_ram.sv",
    "rtl/partition/wred_intake.sv",
    "rtl/partition/wred_slot_pipeline.sv",
    "rtl/partition/wred_level_engine.sv",
    "rtl/partition/wred_state_store.sv",
    "rtl/partition/wred_port_store.sv",
    "rtl/partition/wred_merge.sv",
    "rtl/partition/wred_counters.sv",
    "rtl/partition/wred_config_endpoint.sv",
    "rtl/partition/wred_sweep.sv",
    "rtl/partition/wred_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wred_tb",
    "files": [
      "rtl/top/clock_mux.sv",
      "rtl/top/reset_control.sv",
      "rtl/top/pipe_edge.sv",
      "rtl/top/decision_fifo.sv",
      "rtl/top/config_decoder.sv",
      "rtl/top/wred_top.sv",
      "model/wred_model_pkg.sv",
      "tb/wred_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_partition_1",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=config_order",
      "+test=config_state",
      "+test=curves",
      "+test=stall",
      "+test=reset",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=registers",
      "+test=draws"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wred_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wred_partition.tcl",
    "sdc": [
      "flow/constraints/wred_partition.sdc"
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
