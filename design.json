{
  "top": "fle_top",
  "files": [
    "rtl/fle_h3_pkg.sv",
    "rtl/fle_pkg.sv",
    "rtl/fle_reset_sync.sv",
    "rtl/fle_clock_gate.sv",
    "rtl/fle_sram.sv",
    "rtl/fle_age_order.sv",
    "rtl/fle_hash.sv",
    "rtl/fle_lookup.sv",
    "rtl/fle_tile.sv",
    "rtl/fle_filter.sv",
    "rtl/fle_queue.sv",
    "rtl/fle_stash.sv",
    "rtl/fle_engine.sv",
    "rtl/fle_fid_rx.sv",
    "rtl/fle_ntf_tx.sv",
    "rtl/fle_counters.sv",
    "rtl/fle_axi_if.sv",
    "rtl/fle_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "axi_clk",
      "period_ns": 1.6666,
      "target_ns": 1.6666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fle_tb",
    "files": [
      "tb/fle_model_pkg.sv",
      "tb/fle_counter_block.sv",
      "tb/fle_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=collisions +seed=2",
      "+test=software +seed=3",
      "+test=credits +seed=4",
      "+test=races +seed=5",
      "+test=resets_alone +seed=6",
      "+test=resets_both +seed=7",
      "+test=races +seed=13",
      "+test=collisions +seed=12",
      "+test=queue_half_full +seed=8",
      "+test=delete_notify +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/fle_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fle_func.sdc"
    ]
  },
  "goal": {
    "figure": "learn_interval_excess",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Mise en oeuvre de techniques de demonstration automatique pour la verification formelle des NoCs (A. Helmy, 2010), section 2.5"
    ]
  }
}
