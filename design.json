{
  "top": "almandine_iotlb",
  "files": [
    "rtl/iotlb_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/slot_matcher.sv",
    "rtl/sram_256x128.sv",
    "rtl/tlb_way.sv",
    "rtl/tlb_bank.sv",
    "rtl/cdc_handshake_request.sv",
    "rtl/cdc_handshake_acknowledge.sv",
    "rtl/config_regs.sv",
    "rtl/ring_node.sv",
    "rtl/event_counters.sv",
    "rtl/page_hash.sv",
    "rtl/lookup_port.sv",
    "rtl/bank_arbiter.sv",
    "rtl/inval_queue.sv",
    "rtl/completion_port.sv",
    "rtl/sweep_ctrl.sv",
    "rtl/fill_port.sv",
    "rtl/almandine_iotlb.sv"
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
      "model/iotlb_model.sv",
      "tb/almandine_iotlb_tb.sv"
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
  "model": "model/iotlb_model.sv",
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
