{
  "top": "andong_uhc",
  "files": [
    "rtl/uhc_pkg.sv",
    "rtl/andong_uhc.sv",
    "rtl/bufmem.sv",
    "rtl/bufmem_port.sv",
    "rtl/clock_gate.sv",
    "rtl/hbu.sv",
    "rtl/hbu_access.sv",
    "rtl/hbu_fifo.sv",
    "rtl/hbu_pins.sv",
    "rtl/hbu_regs.sv",
    "rtl/hbu_timer.sv",
    "rtl/issue.sv",
    "rtl/mbist.sv",
    "rtl/pdma.sv",
    "rtl/port_ctrl.sv",
    "rtl/qcache.sv",
    "rtl/reset_ctrl.sv",
    "rtl/reset_mux.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_reset.sv",
    "rtl/tap.sv",
    "rtl/uhc_core.sv",
    "rtl/ulpi_crc16.sv",
    "rtl/ulpi_crc5.sv",
    "rtl/ulpi_fifo.sv",
    "rtl/ulpi_link.sv",
    "rtl/ulpi_sequencer.sv",
    "rtl/walker.sv",
    "rtl/wback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "ulpi_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "hb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "andong_uhc_tb",
    "files": [
      "model/uhc_model_pkg.sv",
      "tb/sram_fault_pkg.sv",
      "tb/uhc_tb_pkg.sv",
      "tb/hb_master.sv",
      "tb/jtag_driver.sv",
      "tb/ulpi_phy.sv",
      "tb/andong_uhc_tb.sv"
    ],
    "inc": [
      "model",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=periodic",
      "+test=coherence",
      "+test=resets",
      "+test=resets_traffic",
      "+test=errors",
      "+test=port",
      "+test=port_resume",
      "+test=jtag",
      "+test=mbist",
      "+test=traffic",
      "+test=wback_race"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/uhc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "qh_fetch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
