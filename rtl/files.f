rtl/edca_pkg.sv
rtl/reset_sync.sv
rtl/sync_bit.sv
rtl/clock_gate.sv
rtl/sram_1p_256x64.sv
rtl/sram_1p_256x16.sv
rtl/sram_2p_512x32.sv
rtl/async_fifo.sv
rtl/sync_fifo.sv
rtl/csr_regs.sv
rtl/engine_cfg.sv
rtl/slot_timer.sv
rtl/backoff_engine.sv
rtl/contention_arbiter.sv
rtl/txop_ctrl.sv
rtl/queue_mgr.sv
rtl/dma_if.sv
rtl/payload_buf.sv
rtl/crc32_step.sv
rtl/ampdu_asm.sv
rtl/phy_if.sv
rtl/ba_scoreboard.sv
rtl/edca.sv
