{
  "top": "edca",
  "files": [
    "rtl/edca_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/async_fifo.sv",
    "rtl/sync_fifo.sv",
    "rtl/csr_regs.sv",
    "rtl/engine_cfg.sv",
    "rtl/slot_timer.sv",
    "rtl/backoff_engine.sv",
    "rtl/contention_arbiter.sv",
    "rtl/txop_ctrl.sv",
    "rtl/queue_mgr.sv",
    "rtl/dma_if.sv",
    "rtl/payload_buf.sv",
    "rtl/crc32_step.sv",
    "rtl/ampdu_asm.sv",
    "rtl/phy_if.sv",
    "rtl/ba_scoreboard.sv",
    "rtl/edca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "csr_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "phy_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "dma_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_phy_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dma_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_edca",
    "files": [
      "tb/models/sg13g2_slgcp_1.v",
      "tb/models/sg13g2_mux2_1.v",
      "tb/edca_tb_pkg.sv",
      "tb/tb_edca.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/idle.hex",
      "tests/cases/rst_core.hex",
      "tests/cases/rst_csr.hex",
      "tests/cases/rst_phy.hex",
      "tests/cases/rst_phy_grant.hex",
      "tests/cases/rst_dma.hex",
      "tests/cases/contention.hex",
      "tests/cases/txop.hex",
      "tests/cases/blockack.hex",
      "tests/cases/rings.hex",
      "tests/cases/latency.hex",
      "tests/cases/engines.hex",
      "tests/cases/refusals.hex",
      "tests/cases/burst_fail.hex",
      "tests/cases/ba_hole.hex",
      "tests/cases/txop_limit.hex",
      "tests/cases/drop_wait.hex",
      "tests/cases/rst_burst.hex",
      "tests/cases/ba_late_end.hex",
      "tests/cases/ba_race.hex",
      "tests/cases/ba_rst_phy.hex",
      "tests/cases/ba_carrier.hex",
      "tests/cases/ba_rx_order.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle +core_idle",
      "+test=rst_core +phy_phase_ps=3100",
      "+test=rst_csr +phy_phase_ps=5300",
      "+test=rst_phy +phy_phase_ps=7700 +then=rst_phy_grant",
      "+test=rst_dma +phy_phase_ps=10900 +then=rst_burst",
      "+test=contention +phy_phase_ps=1900",
      "+test=txop +phy_phase_ps=4700 +then=burst_fail,ba_hole,txop_limit",
      "+test=blockack +phy_phase_ps=8900 +then=ba_late_end,ba_race,ba_rst_phy,ba_carrier,ba_rx_order",
      "+test=rings +phy_phase_ps=11700 +then=refusals,drop_wait",
      "+test=latency +phy_phase_ps=6200",
      "+test=engines +phy_phase_ps=2700"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/edca_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_phy_util_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
