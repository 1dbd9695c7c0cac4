{
  "top": "pcu",
  "files": [
    "rtl/pcu_clock_gate.sv",
    "rtl/pcu_sync.sv",
    "rtl/pcu_reset_sync.sv",
    "rtl/pcu_geo_in.sv",
    "rtl/pcu_vertex_queue.sv",
    "rtl/pcu_snap.sv",
    "rtl/pcu_position_buffer.sv",
    "rtl/pcu_prim_queue.sv",
    "rtl/pcu_partial_products.sv",
    "rtl/pcu_carry_save_tree.sv",
    "rtl/pcu_adder.sv",
    "rtl/pcu_cull_lane.sv",
    "rtl/pcu_compact.sv",
    "rtl/pcu_record_store.sv",
    "rtl/pcu_ahb_regs.sv",
    "rtl/pcu_config_sync.sv",
    "rtl/pcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pcu_tb",
    "files": [
      "tb/pcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency +then=slot_reuse",
      "+test=directed",
      "+test=backpressure",
      "+test=ahb",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_both +seed=2",
      "+test=reset_both +seed=3",
      "+test=directed +seed=2",
      "+test=reset_compute +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcu_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pcu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cull_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
