{
  "top": "wred_partition",
  "files": [
    "build/final_src/rtl/common/clock_gate.sv",
    "build/final_src/rtl/common/state_ram.sv",
    "build/final_src/rtl/common/curve_ram.sv",
    "build/final_src/rtl/partition/wred_intake.sv",
    "build/final_src/rtl/partition/wred_slot_pipeline.sv",
    "build/final_src/rtl/partition/wred_level_engine.sv",
    "build/final_src/rtl/partition/wred_state_store.sv",
    "build/final_src/rtl/partition/wred_port_store.sv",
    "build/final_src/rtl/partition/wred_merge.sv",
    "build/final_src/rtl/partition/wred_counters.sv",
    "build/final_src/rtl/partition/wred_config_endpoint.sv",
    "build/final_src/rtl/partition/wred_sweep.sv",
    "build/final_src/rtl/partition/wred_partition.sv"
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
      "build/final_src/rtl/top/clock_mux.sv",
      "build/final_src/rtl/top/reset_control.sv",
      "build/final_src/rtl/top/pipe_edge.sv",
      "build/final_src/rtl/top/decision_fifo.sv",
      "build/final_src/rtl/top/config_decoder.sv",
      "build/final_src/rtl/top/wred_top.sv",
      "build/final_src/model/wred_model_pkg.sv",
      "build/final_src/tb/wred_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_partition_1",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=config_order+config_state",
      "+test=curves+draws",
      "+test=stall+errors",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=registers",
      "+test=decay_hazard+decay_wrap",
      "+test=decay_idle",
      "+test=decay_interval+decay_cancel"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/final_src/model/wred_model_pkg.sv",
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
