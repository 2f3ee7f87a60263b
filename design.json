{
  "top": "txs_top",
  "files": [
    "rtl/txs_pkg.sv",
    "rtl/txs_clock_gate.sv",
    "rtl/txs_sync.sv",
    "rtl/txs_reset_sync.sv",
    "rtl/txs_sram_1r1w_128x64.sv",
    "rtl/txs_sram_1r1w_64x64.sv",
    "rtl/txs_sram_sp_256x64.sv",
    "rtl/txs_eng_intake.sv",
    "rtl/txs_eng_backlog.sv",
    "rtl/txs_eng_push_buffer.sv",
    "rtl/txs_eng_prefetch.sv",
    "rtl/txs_eng_active.sv",
    "rtl/txs_eng_rate_update.sv",
    "rtl/txs_eng_rate_lane.sv",
    "rtl/txs_eng_rate.sv",
    "rtl/txs_eng_context.sv",
    "rtl/txs_eng_sched.sv",
    "rtl/txs_eng_regs.sv",
    "rtl/txs_engine.sv",
    "rtl/txs_dest_table.sv",
    "rtl/txs_intake.sv",
    "rtl/txs_mark_intake.sv",
    "rtl/txs_offer_reg.sv",
    "rtl/txs_sublink_match.sv",
    "rtl/txs_grant_arb.sv",
    "rtl/txs_credit.sv",
    "rtl/txs_apb_bridge.sv",
    "rtl/txs_regs.sv",
    "rtl/txs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txs_top_tb",
    "files": [
      "model/txs_model.sv",
      "tb/txs_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +apb_load_period_ns=2.5",
      "+test=resets +seed=2",
      "+test=resets +seed=12 +sweep=0",
      "+test=table +seed=3",
      "+test=table +seed=13",
      "+test=limits +seed=4",
      "+test=backpressure +seed=5",
      "+test=review_load +seed=6",
      "+test=review_rate +seed=7",
      "+test=review_rate +seed=17",
      "+test=cases +seed=8 +apb_load_period_ns=2.5",
      "+test=lanes +seed=9 +apb_load_period_ns=2.5"
    ]
  },
  "spec": null,
  "model": "model/txs_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "txs_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/txs_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
