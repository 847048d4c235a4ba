{
  "top": "hsel",
  "files": [
    "rtl/hsel_pkg.sv",
    "rtl/hsel_hit_buffer.sv",
    "rtl/hsel_table_ram.sv",
    "rtl/hsel_list_ram.sv",
    "rtl/hsel_clock_gate.sv",
    "rtl/hsel_reset_sync.sv",
    "rtl/hsel_insert.sv",
    "rtl/hsel_extrapolate.sv",
    "rtl/hsel_drift.sv",
    "rtl/hsel_candidate_buffer.sv",
    "rtl/hsel_lane.sv",
    "rtl/hsel_layer_mask.sv",
    "rtl/hsel_hit_writer.sv",
    "rtl/hsel_dispatcher.sv",
    "rtl/hsel_crossbar.sv",
    "rtl/hsel_list_store.sv",
    "rtl/hsel_regs.sv",
    "rtl/hsel_axi_slave.sv",
    "rtl/hsel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hsel_tb",
    "files": [
      "model/hsel_model_pkg.sv",
      "tb/hsel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=backpressure",
      "+test=hit_store",
      "+test=test_mode",
      "+test=registers",
      "+test=scoring",
      "+test=lane_mask",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/hsel_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hsel_compact.mk",
    "sdc": [
      "constraints/hsel_func.sdc"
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
