{
  "top": "lsu",
  "files": [
    "rtl/lsu_pkg.sv",
    "rtl/lsu_sync.sv",
    "rtl/lsu_reset_sync.sv",
    "rtl/lsu_clock_mux.sv",
    "rtl/lsu_clock_gate.sv",
    "rtl/lsu_tag_bank.sv",
    "rtl/lsu_data_bank.sv",
    "rtl/lsu_addr_unit.sv",
    "rtl/lsu_store_queue.sv",
    "rtl/lsu_store_pipe.sv",
    "rtl/lsu_load_queue.sv",
    "rtl/lsu_load_pipe.sv",
    "rtl/lsu_tag_ctrl.sv",
    "rtl/lsu_data_ctrl.sv",
    "rtl/lsu_miss_unit.sv",
    "rtl/lsu_drain.sv",
    "rtl/lsu_cache.sv",
    "rtl/lsu_event_counters.sv",
    "rtl/lsu_ring_node.sv",
    "rtl/lsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2195,
      "target_ns": 1.2195
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "lsu_tb",
    "files": [
      "model/lsu_ref_model.sv",
      "tb/lsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=store_load_race",
      "+test=miss_refill,mshr_progress,reservation_release,reservation_order",
      "+test=replacement",
      "+test=invalidation",
      "+test=invalidation_bound,invalidation_storm,invalidation_flood,invalidation_credit_delay",
      "+test=bank_conflicts",
      "+test=faults",
      "+test=flush,ring",
      "+test=resets",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsu_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lsu_func.sdc",
      "constraints/lsu_shift.sdc"
    ]
  },
  "goal": {
    "figure": "loads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
