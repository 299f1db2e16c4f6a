rtl/spw_clock_gate.v
rtl/spw_sync.v
rtl/spw_reset_sync.v
rtl/spw_sram_256x64.v
rtl/spw_sram_256x128.v
rtl/spw_rf_128x64.v
rtl/spw_clk_ctrl.v
rtl/spw_col_in.v
rtl/spw_transpose_read.v
rtl/spw_transpose_stage.v
rtl/spw_transpose.v
rtl/spw_row_asm.v
rtl/spw_lz_compare.v
rtl/spw_lz_extend.v
rtl/spw_lz_select.v
rtl/spw_lz.v
rtl/spw_pack_emit.v
rtl/spw_pack_intake.v
rtl/spw_pack_litbuf.v
rtl/spw_pack_seqq.v
rtl/spw_pack.v
rtl/spw_axi_wr_beats.v
rtl/spw_axi_wr.v
rtl/spw_regs.v
rtl/spw_ring_node.v
rtl/spw_mbist.v
rtl/plover_spw.v
