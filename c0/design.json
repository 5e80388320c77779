{
  "top": "almandine_iotlb",
  "files": [
    "build/c0/src/rtl/iotlb_pkg.sv",
    "build/c0/src/rtl/clock_gate.sv",
    "build/c0/src/rtl/reset_sync.sv",
    "build/c0/src/rtl/sync_2ff.sv",
    "build/c0/src/rtl/slot_matcher.sv",
    "build/c0/src/rtl/sram_256x128.sv",
    "build/c0/src/rtl/tlb_way.sv",
    "build/c0/src/rtl/tlb_bank.sv",
    "build/c0/src/rtl/cdc_handshake_request.sv",
    "build/c0/src/rtl/cdc_handshake_acknowledge.sv",
    "build/c0/src/rtl/config_regs.sv",
    "build/c0/src/rtl/ring_node.sv",
    "build/c0/src/rtl/event_counters.sv",
    "build/c0/src/rtl/page_hash.sv",
    "build/c0/src/rtl/lookup_port.sv",
    "build/c0/src/rtl/bank_arbiter.sv",
    "build/c0/src/rtl/inval_queue.sv",
    "build/c0/src/rtl/completion_port.sv",
    "build/c0/src/rtl/sweep_ctrl.sv",
    "build/c0/src/rtl/fill_port.sv",
    "build/c0/src/rtl/almandine_iotlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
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
      "build/c0/src/model/iotlb_model.sv",
      "build/c0/src/tb/almandine_iotlb_tb.sv"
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
  "model": "build/c0/src/model/iotlb_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/c0/func.sdc"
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
