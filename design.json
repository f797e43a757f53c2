{
  "top": "nufenen",
  "files": [
    "rtl/nufenen_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clu_engine.sv",
    "rtl/clu_image.sv",
    "rtl/clu_window.sv",
    "rtl/core_cfg.sv",
    "rtl/cross_fifo.sv",
    "rtl/derand.sv",
    "rtl/evt_build.sv",
    "rtl/evt_pack.sv",
    "rtl/fe_rx.sv",
    "rtl/lb_ctrl.sv",
    "rtl/mbist.sv",
    "rtl/nufenen.sv",
    "rtl/nufenen_core.sv",
    "rtl/out_ser.sv",
    "rtl/reset_sync.sv",
    "rtl/row_unit.sv",
    "rtl/secded32_dec.sv",
    "rtl/secded32_enc.sv",
    "rtl/spi_regs.sv",
    "rtl/sram_512x32.sv",
    "rtl/status.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "fe_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nufenen_tb",
    "files": [
      "model/nufenen_model.sv",
      "tb/nufenen_tb_pkg.sv",
      "tb/nufenen_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate750",
      "+test=resets",
      "+test=bist",
      "+test=ecc",
      "+test=caps",
      "+test=latency",
      "+test=overflow",
      "+test=phase",
      "+test=spi",
      "+test=conflicts",
      "+test=bist_fault +sram_fault=lb_sram2 +sram_fault_bit=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nufenen_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nufenen/config.mk",
    "sdc": [
      "constraints/nufenen.sdc"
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
