{
  "top": "lis",
  "files": [
    "build/lis_900_eco/source/rtl/lis_clock_gate.sv",
    "build/lis_900_eco/source/rtl/lis_sync.sv",
    "build/lis_900_eco/source/rtl/lis_reset_sync.sv",
    "build/lis_900_eco/source/rtl/lis_sram_2p_128x64.sv",
    "build/lis_900_eco/source/rtl/lis_sram_2p_32x46.sv",
    "build/lis_900_eco/source/rtl/lis_age_matrix.sv",
    "build/lis_900_eco/source/rtl/lis_bank.sv",
    "build/lis_900_eco/source/rtl/lis_steer.sv",
    "build/lis_900_eco/source/rtl/lis_resteer.sv",
    "build/lis_900_eco/source/rtl/lis_reserve.sv",
    "build/lis_900_eco/source/rtl/lis_dispatch.sv",
    "build/lis_900_eco/source/rtl/lis_predict.sv",
    "build/lis_900_eco/source/rtl/lis_train.sv",
    "build/lis_900_eco/source/rtl/lis_csr.sv",
    "build/lis_900_eco/source/rtl/lis_ring_node.sv",
    "build/lis_900_eco/source/rtl/lis.sv"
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
      "build/lis_900_eco/source/model/lis_model.sv",
      "build/lis_900_eco/source/tb/lis_tb.sv"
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
      "+test=predict+base_off+ctrl_switch",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring+ctrl_readback+ctrl_reserved",
      "+test=squash",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lis_900_eco/source/model/",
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
