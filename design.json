{
  "top": "salal",
  "files": [
    "rtl/salal_reset_sync.v",
    "rtl/salal_sync.v",
    "rtl/salal_clock_gate.v",
    "rtl/salal_sram_64x64.v",
    "rtl/salal_sram_256x32.v",
    "rtl/salal_sram_256x16.v",
    "rtl/salal_sram_256x64.v",
    "rtl/salal_engine_cell.v",
    "rtl/salal_engine.v",
    "rtl/salal_ingress.v",
    "rtl/salal_pair_store.v",
    "rtl/salal_compactor.v",
    "rtl/salal_cfg_port.v",
    "rtl/salal_regs.v",
    "rtl/salal_cost_row.v",
    "rtl/salal_matcher.v",
    "rtl/salal_step_log.v",
    "rtl/salal_marker_fifo.v",
    "rtl/salal_rqueue_ctrl.v",
    "rtl/salal_weight_fetch.v",
    "rtl/salal_sequencer.v",
    "rtl/salal_commit.v",
    "rtl/salal_back.v",
    "rtl/salal.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dec",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_dec_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "salal_tb",
    "files": [
      "tb/salal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=local",
      "+test=match",
      "+test=flush",
      "+test=reference",
      "+test=burst",
      "+test=escalate",
      "+test=backpressure",
      "+test=regs",
      "+test=reset_dec",
      "+test=reset_cfg",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/salal_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_round",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
