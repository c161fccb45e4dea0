{
  "top": "tia_top",
  "files": [
    "rtl/tia_pkg.sv",
    "rtl/tia_clock_gate.sv",
    "rtl/tia_tdc_input.sv",
    "rtl/tia_timestamp.sv",
    "rtl/tia_dpll.sv",
    "rtl/tia_tie.sv",
    "rtl/tia_sram_512x32.sv",
    "rtl/tia_sram_256x32.sv",
    "rtl/tia_sram_256x16.sv",
    "rtl/tia_hist.sv",
    "rtl/tia_pattern.sv",
    "rtl/tia_stats.sv",
    "rtl/tia_bist_collar.sv",
    "rtl/tia_acq_ctrl.sv",
    "rtl/tia_channel_regs.sv",
    "rtl/tia_channel.sv",
    "rtl/tia_sync.sv",
    "rtl/tia_reset_sync.sv",
    "rtl/tia_reset_edge_sync.sv",
    "rtl/tia_clock_buffer.sv",
    "rtl/tia_clock_inverter.sv",
    "rtl/tia_clock_mux.sv",
    "rtl/tia_scan_ctrl.sv",
    "rtl/tia_time_base.sv",
    "rtl/tia_sequencer.sv",
    "rtl/tia_mbist.sv",
    "rtl/tia_regbus.sv",
    "rtl/tia_ahb_slave.sv",
    "rtl/tia_ahb_bridge_fab.sv",
    "rtl/tia_ahb_bridge_meas.sv",
    "rtl/tia_irq.sv",
    "rtl/tia_boundary.sv",
    "rtl/tia_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_meas",
      "period_ns": 8.503,
      "target_ns": 8.503
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_test",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_meas_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tia_tb",
    "files": [
      "tb/tia_ahb_master.sv",
      "tb/tia_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 44,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=tracking",
      "+test=gate",
      "+test=saturation",
      "+test=reset_meas",
      "+test=reset_fab",
      "+test=conflicts",
      "+test=bist",
      "+test=scan_shift",
      "+test=regs",
      "+test=window"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tia_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "tia_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tia_top/config.mk",
    "sdc": [
      "constraints/tia_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edge_rate_meps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
