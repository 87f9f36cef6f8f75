{
  "top": "lis",
  "files": [
    "rtl/lis_clock_gate.sv",
    "rtl/lis_sync.sv",
    "rtl/lis_reset_sync.sv",
    "rtl/lis_sram_2p_128x64.sv",
    "rtl/lis_sram_2p_32x46.sv",
    "rtl/lis_age_matrix.sv",
    "rtl/lis_bank.sv",
    "rtl/lis_steer.sv",
    "rtl/lis_resteer.sv",
    "rtl/lis_reserve.sv",
    "rtl/lis_dispatch.sv",
    "rtl/lis_predict.sv",
    "rtl/lis_train.sv",
    "rtl/lis_csr.sv",
    "rtl/lis_ring_node.sv",
    "rtl/lis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lis_tb",
    "files": [
      "model/lis_model.sv",
      "tb/lis_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resteer",
      "+test=reserve",
      "+test=order",
      "+test=predict",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring",
      "+test=squash",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lis.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
