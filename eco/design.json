{
  "top": "nufenen",
  "files": [
    "build/eco1/src/rtl/nufenen_pkg.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/clock_mux.sv",
    "build/eco1/src/rtl/clu_engine.sv",
    "build/eco1/src/rtl/clu_image.sv",
    "build/eco1/src/rtl/clu_window.sv",
    "build/eco1/src/rtl/core_cfg.sv",
    "build/eco1/src/rtl/cross_fifo.sv",
    "build/eco1/src/rtl/derand.sv",
    "build/eco1/src/rtl/evt_build.sv",
    "build/eco1/src/rtl/evt_pack.sv",
    "build/eco1/src/rtl/fe_rx.sv",
    "build/eco1/src/rtl/lb_ctrl.sv",
    "build/eco1/src/rtl/mbist.sv",
    "build/eco1/src/rtl/nufenen.sv",
    "build/eco1/src/rtl/nufenen_core.sv",
    "build/eco1/src/rtl/out_ser.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/row_unit.sv",
    "build/eco1/src/rtl/secded32_dec.sv",
    "build/eco1/src/rtl/secded32_enc.sv",
    "build/eco1/src/rtl/spi_regs.sv",
    "build/eco1/src/rtl/sram_512x32.sv",
    "build/eco1/src/rtl/status.sv",
    "build/eco1/src/rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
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
      "build/eco1/src/model/nufenen_model.sv",
      "build/eco1/src/tb/nufenen_tb_pkg.sv",
      "build/eco1/src/tb/nufenen_tb.sv"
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
  "model": "build/eco1/src/model/nufenen_model.sv",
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
