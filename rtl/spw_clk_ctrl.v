// Reset synchronizers and the unit clock gates of the core domain.
module spw_clk_ctrl (
  input  wire clk_core,
  input  wire clk_ring,
  input  wire rst_core_n,
  input  wire rst_cold_n,
  input  wire rst_ring_n,
  input  wire scan_en,
  input  wire scan_mode,

  // Unit work state
  input  wire tp_busy,
  input  wire ra_active,
  input  wire lz_active,
  input  wire pk_active,
  input  wire ax_active,
  input  wire rg_busy,
  input  wire mb_busy,
  input  wire mbist_running,

  // Handshakes and pulses between units
  input  wire in_valid,
  input  wire flush_fwd,
  input  wire rw_valid,
  input  wire flush_empty,
  input  wire err_batch,
  input  wire err_column,
  input  wire drop,
  input  wire pb_wr_valid,
  input  wire pg_final,
  input  wire pg_closed,
  input  wire flush_mark,
  input  wire pg_release,
  input  wire idle_wake,
  input  wire dec_valid,
  input  wire dec_ready,
  input  wire st_valid,
  input  wire st_ready,
  input  wire pd_valid,
  input  wire pd_ready,
  input  wire flush_done_set,
  input  wire err_axi,
  input  wire mbist_start,
  input  wire hclear,

  // AXI handshakes that end a wait of u_axi_wr
  input  wire axi_awvalid,
  input  wire axi_awready,
  input  wire axi_wvalid,
  input  wire axi_wready,
  input  wire axi_bvalid,

  output wire rst,
  output wire rst_early,
  output wire cold,
  output wire ring_rst,

  output wire clk_tp,
  output wire clk_ra,
  output wire clk_lz,
  output wire clk_pk,
  output wire clk_ax,
  output wire clk_rg,
  output wire clk_mb
);

  // RESET SYNCHRONIZERS
  wire unused_cold_early;
  wire unused_ring_early;

  spw_reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n & rst_cold_n),
    .scan_mode (scan_mode),
    .rst_early (rst_early),
    .rst       (rst)
  );

  spw_reset_sync u_cold_sync (
    .clk       (clk_core),
    .rst_n_pin (rst_cold_n),
    .scan_mode (scan_mode),
    .rst_early (unused_cold_early),
    .rst       (cold)
  );

  spw_reset_sync u_ring_sync (
    .clk       (clk_ring),
    .rst_n_pin (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_early (unused_ring_early),
    .rst       (ring_rst)
  );

  // GATE ENABLES
  // The active level of u_row_asm, u_lz, u_pack and u_axi_wr is low while
  // the unit only waits, so each of their gates also opens on every event that
  // ends such a wait. A unit also wakes on its own output
  // pulses, so that a pulse raised in the cycle in which its busy falls is
  // still cleared at the next edge.
  wire force_open = rst | mbist_running;
  wire dec_take   = dec_valid & dec_ready;
  wire st_take    = st_valid & st_ready;
  wire pd_take    = pd_valid & pd_ready;
  wire axi_event  = (axi_awvalid & axi_awready) | (axi_wvalid & axi_wready) | axi_bvalid;

  wire tp_enable = tp_busy | in_valid | flush_fwd | flush_empty | err_batch | err_column | drop | force_open;
  wire ra_enable = ra_active | rw_valid | flush_empty | pg_release | idle_wake | pb_wr_valid | pg_closed | flush_mark | force_open;
  wire lz_enable = lz_active | pb_wr_valid | pg_final | dec_take | hclear | force_open;
  wire pk_enable = pk_active | dec_take | st_take | pd_take | force_open;
  wire ax_enable = ax_active | st_take | pd_take | axi_event | pg_closed | flush_mark | flush_done_set | err_axi | force_open;
  wire rg_enable = rg_busy | err_batch | err_column | drop | err_axi | flush_done_set | mbist_start | force_open;
  wire mb_enable = mb_busy | mbist_start | hclear | force_open;

  // UNIT CLOCK GATES
  spw_clock_gate u_cg_tp (
    .clk     (clk_core),
    .en      (tp_enable),
    .test_en (scan_en),
    .gclk    (clk_tp)
  );

  spw_clock_gate u_cg_ra (
    .clk     (clk_core),
    .en      (ra_enable),
    .test_en (scan_en),
    .gclk    (clk_ra)
  );

  spw_clock_gate u_cg_lz (
    .clk     (clk_core),
    .en      (lz_enable),
    .test_en (scan_en),
    .gclk    (clk_lz)
  );

  spw_clock_gate u_cg_pk (
    .clk     (clk_core),
    .en      (pk_enable),
    .test_en (scan_en),
    .gclk    (clk_pk)
  );

  spw_clock_gate u_cg_ax (
    .clk     (clk_core),
    .en      (ax_enable),
    .test_en (scan_en),
    .gclk    (clk_ax)
  );

  spw_clock_gate u_cg_rg (
    .clk     (clk_core),
    .en      (rg_enable),
    .test_en (scan_en),
    .gclk    (clk_rg)
  );

  spw_clock_gate u_cg_mb (
    .clk     (clk_core),
    .en      (mb_enable),
    .test_en (scan_en),
    .gclk    (clk_mb)
  );

endmodule
