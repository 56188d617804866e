{
  "top": "sma",
  "files": [
    "rtl/sma_pkg.sv",
    "rtl/sma_sync.sv",
    "rtl/sma_reset_sync.sv",
    "rtl/sma_clock_gate.sv",
    "rtl/sma_skid.sv",
    "rtl/sma_delay.sv",
    "rtl/sma_sram_1p_256x48.sv",
    "rtl/sma_sram_1p_64x64.sv",
    "rtl/sma_sram_2p_256x32.sv",
    "rtl/sma_up_writer.sv",
    "rtl/sma_fib_writer.sv",
    "rtl/sma_window.sv",
    "rtl/sma_lane.sv",
    "rtl/sma_sort.sv",
    "rtl/sma_resolver_compare.sv",
    "rtl/sma_resolver_fibres.sv",
    "rtl/sma_resolver.sv",
    "rtl/sma_ring.sv",
    "rtl/sma_regs.sv",
    "rtl/sma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "sma_tb",
    "files": [
      "tb/sma_tb_pkg.sv",
      "tb/sma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=wrap",
      "+test=resolver",
      "+test=window",
      "+test=races",
      "+test=counter_wrap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sma_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/sma_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
