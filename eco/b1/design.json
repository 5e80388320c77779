{
  "top": "almandine_iotlb",
  "files": [
    "build/b1/src/rtl/iotlb_pkg.sv",
    "build/b1/src/rtl/clock_gate.sv",
    "build/b1/src/rtl/reset_sync.sv",
    "build/b1/src/rtl/sync_2ff.sv",
    "build/b1/src/rtl/slot_matcher.sv",
    "build/b1/src/rtl/sram_256x128.sv",
    "build/b1/src/rtl/tlb_way.sv",
    "build/b1/src/rtl/tlb_bank.sv",
    "build/b1/src/rtl/cdc_handshake_request.sv",
    "build/b1/src/rtl/cdc_handshake_acknowledge.sv",
    "build/b1/src/rtl/config_regs.sv",
    "build/b1/src/rtl/ring_node.sv",
    "build/b1/src/rtl/event_counters.sv",
    "build/b1/src/rtl/page_hash.sv",
    "build/b1/src/rtl/lookup_port.sv",
    "build/b1/src/rtl/bank_arbiter.sv",
    "build/b1/src/rtl/inval_queue.sv",
    "build/b1/src/rtl/completion_port.sv",
    "build/b1/src/rtl/sweep_ctrl.sv",
    "build/b1/src/rtl/fill_port.sv",
    "build/b1/src/rtl/almandine_iotlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "almandine_iotlb_tb",
    "files": [
      "build/b1/src/model/iotlb_model.sv",
      "build/b1/src/tb/almandine_iotlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 11,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sweep +seed=1",
      "+test=ranges +seed=1",
      "+test=conflicts +seed=1",
      "+test=fills +seed=1",
      "+test=queue +seed=1",
      "+test=core_reset +seed=1",
      "+test=ring_reset +seed=1",
      "+test=ring +seed=1",
      "+test=scan +seed=1",
      "+test=fills +seed=2",
      "+test=matchers +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/b1/src/model/iotlb_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
