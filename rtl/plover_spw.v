// Plover-SPW spill page writer, top level.
module plover_spw #(
  parameter COMPARE_BYTES = 16
) (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         rst_cold_n,
  input  wire         clk_ring,
  input  wire         rst_ring_n,

  // Column stream
  input  wire         col_valid,
  output wire         col_ready,
  input  wire [127:0] col_data,
  input  wire [15:0]  col_null,
  input  wire [4:0]   col_tag,
  input  wire [4:0]   col_bytes,
  input  wire         col_end_value,
  input  wire         col_end_column,
  input  wire         col_end_batch,

  // AXI4 write master
  output wire [3:0]   axi_awid,
  output wire [39:0]  axi_awaddr,
  output wire [7:0]   axi_awlen,
  output wire [2:0]   axi_awsize,
  output wire [1:0]   axi_awburst,
  output wire         axi_awlock,
  output wire [3:0]   axi_awcache,
  output wire [2:0]   axi_awprot,
  output wire         axi_awvalid,
  input  wire         axi_awready,
  output wire [127:0] axi_wdata,
  output wire [15:0]  axi_wstrb,
  output wire         axi_wlast,
  output wire         axi_wvalid,
  input  wire         axi_wready,
  input  wire [3:0]   axi_bid,
  input  wire [1:0]   axi_bresp,
  input  wire         axi_bvalid,
  output wire         axi_bready,

  // Register ring
  input  wire [5:0]   ring_id,
  input  wire         ring_in_valid,
  input  wire         ring_in_sop,
  input  wire [15:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire         ring_out_sop,
  output wire [15:0]  ring_out_data,

  // Test
  input  wire         scan_en,
  input  wire         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [15:0]  scan_in,  // chains are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output wire [15:0]  scan_out
);

  assign scan_out = 16'd0;

  // CLOCKS AND RESETS
  wire rst;
  wire rst_early;
  wire cold;
  wire ring_rst;
  wire clk_tp;
  wire clk_ra;
  wire clk_lz;
  wire clk_pk;
  wire clk_ax;
  wire clk_rg;
  wire clk_mb;

  // UNIT STATE
  wire tp_busy;
  wire ra_busy;
  wire lz_busy;
  wire pk_busy;
  wire ax_busy;
  wire ra_active;
  wire lz_active;
  wire pk_active;
  wire ax_active;
  wire rg_busy;
  wire mb_busy;

  // COLUMN PATH
  wire         in_valid;
  wire         in_ready;
  wire [127:0] in_data;
  wire [15:0]  in_null;
  wire [4:0]   in_tag;
  wire [4:0]   in_bytes;
  wire         in_end_value;
  wire         in_end_column;
  wire         in_end_batch;
  wire         in_flush;
  wire         flush_fwd;

  wire         rw_valid;
  wire         rw_ready;
  wire [63:0]  rw_data;
  wire         rw_first;
  wire [11:0]  rw_row_bytes;
  wire         rw_last;
  wire         rw_flush;
  wire         flush_empty;
  wire         tp_idle;
  wire         err_batch;
  wire         err_column;
  wire         drop;

  // PAGE BUFFER AND PAGE CONTROL
  wire         pb_wr_valid;
  wire [7:0]   pb_wr_addr;
  wire [127:0] pb_wr_data;
  wire [12:0]  pg_commit;
  wire         pg_final;
  wire [12:0]  pg_len;
  wire [15:0]  pg_rows;
  wire [2:0]   pg_flags;
  wire         pg_release;
  wire         pg_closed;
  wire         flush_mark;
  wire         idle_wake;

  // DECISIONS, SEQUENCES AND DESCRIPTORS
  wire         dec_valid;
  wire         dec_ready;
  wire [2:0]   dec_lit_count;
  wire [31:0]  dec_lit_data;
  wire         dec_match;
  wire [8:0]   dec_match_len;
  wire [11:0]  dec_match_off;
  wire         dec_page_end;

  wire         st_valid;
  wire         st_ready;
  wire [127:0] st_data;
  wire [4:0]   st_bytes;
  wire         st_last;
  wire         pd_valid;
  wire         pd_ready;
  wire [15:0]  pd_rows;
  wire [12:0]  pd_ulen;
  wire [12:0]  pd_clen;
  wire [2:0]   pd_flags;

  // CONFIGURATION AND STATUS
  wire         cfg_enable;
  wire [5:0]   cfg_columns;
  wire [127:0] cfg_coltype;
  wire [39:13] cfg_base;
  wire [8:0]   cfg_slots;
  wire [15:0]  cfg_consumer;
  wire [15:0]  cfg_idle_limit;
  wire         flush_req;
  wire         mbist_start;
  wire [15:0]  producer;
  wire         st_drain;
  wire         st_ring_full;
  wire         flush_done_set;
  wire         err_axi;
  wire         hclear;
  wire         hclear_busy;

  // RING CROSSING
  wire         rq_req;
  wire         rq_we;
  wire [7:0]   rq_addr;
  wire [31:0]  rq_wdata;
  wire         rq_ack;
  wire [1:0]   rq_status;
  wire [31:0]  rq_rdata;

  // MBIST BUS
  wire         mb_sel;
  wire         mb_ce;
  wire         mb_we;
  wire [7:0]   mb_addr;
  wire         mb_wbit;
  wire         mb_cmp;
  wire         mb_ebit;
  wire [1:0]   tp_mb_fail;
  wire [11:0]  lz_mb_fail;
  wire         mbist_running;
  wire         mbist_done;
  wire         mbist_pass;
  wire [13:0]  mbist_fail_mask;

  // UNITS
  spw_clk_ctrl u_clk_ctrl (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_cold_n     (rst_cold_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .tp_busy        (tp_busy),
    .ra_active      (ra_active),
    .lz_active      (lz_active),
    .pk_active      (pk_active),
    .ax_active      (ax_active),
    .rg_busy        (rg_busy),
    .mb_busy        (mb_busy),
    .mbist_running  (mbist_running),
    .in_valid       (in_valid),
    .flush_fwd      (flush_fwd),
    .rw_valid       (rw_valid),
    .flush_empty    (flush_empty),
    .err_batch      (err_batch),
    .err_column     (err_column),
    .drop           (drop),
    .pb_wr_valid    (pb_wr_valid),
    .pg_final       (pg_final),
    .pg_closed      (pg_closed),
    .flush_mark     (flush_mark),
    .pg_release     (pg_release),
    .idle_wake      (idle_wake),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .pd_valid       (pd_valid),
    .pd_ready       (pd_ready),
    .flush_done_set (flush_done_set),
    .err_axi        (err_axi),
    .mbist_start    (mbist_start),
    .hclear         (hclear),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bvalid     (axi_bvalid),
    .rst            (rst),
    .rst_early      (rst_early),
    .cold           (cold),
    .ring_rst       (ring_rst),
    .clk_tp         (clk_tp),
    .clk_ra         (clk_ra),
    .clk_lz         (clk_lz),
    .clk_pk         (clk_pk),
    .clk_ax         (clk_ax),
    .clk_rg         (clk_rg),
    .clk_mb         (clk_mb)
  );

  spw_col_in u_col_in (
    .clk            (clk_core),
    .rst            (rst),
    .rst_early      (rst_early),
    .mbist_running  (mbist_running),
    .scan_en        (scan_en),
    .flush_req      (flush_req),
    .col_valid      (col_valid),
    .col_ready      (col_ready),
    .col_data       (col_data),
    .col_null       (col_null),
    .col_tag        (col_tag),
    .col_bytes      (col_bytes),
    .col_end_value  (col_end_value),
    .col_end_column (col_end_column),
    .col_end_batch  (col_end_batch),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_null        (in_null),
    .in_tag         (in_tag),
    .in_bytes       (in_bytes),
    .in_end_value   (in_end_value),
    .in_end_column  (in_end_column),
    .in_end_batch   (in_end_batch),
    .in_flush       (in_flush),
    .flush_fwd      (flush_fwd)
  );

  spw_transpose u_transpose (
    .clk           (clk_tp),
    .clk_free      (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_null       (in_null),
    .in_tag        (in_tag),
    .in_bytes      (in_bytes),
    .in_end_value  (in_end_value),
    .in_end_column (in_end_column),
    .in_end_batch  (in_end_batch),
    .in_flush      (in_flush),
    .cfg_columns   (cfg_columns),
    .cfg_coltype   (cfg_coltype),
    .flush_req     (flush_fwd),
    .rw_valid      (rw_valid),
    .rw_ready      (rw_ready),
    .rw_data       (rw_data),
    .rw_first      (rw_first),
    .rw_row_bytes  (rw_row_bytes),
    .rw_last       (rw_last),
    .rw_flush      (rw_flush),
    .flush_empty   (flush_empty),
    .tp_idle       (tp_idle),
    .err_batch     (err_batch),
    .err_column    (err_column),
    .drop          (drop),
    .mb_sel        (mb_sel),
    .mb_ce         (mb_ce),
    .mb_we         (mb_we),
    .mb_addr       (mb_addr),
    .mb_wbit       (mb_wbit),
    .mb_cmp        (mb_cmp),
    .mb_ebit       (mb_ebit),
    .mb_fail       (tp_mb_fail),
    .busy          (tp_busy)
  );

  spw_row_asm u_row_asm (
    .clk            (clk_ra),
    .clk_free       (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .rw_valid       (rw_valid),
    .rw_ready       (rw_ready),
    .rw_data        (rw_data),
    .rw_first       (rw_first),
    .rw_row_bytes   (rw_row_bytes),
    .rw_last        (rw_last),
    .rw_flush       (rw_flush),
    .flush_empty    (flush_empty),
    .tp_idle        (tp_idle),
    .cfg_columns    (cfg_columns),
    .cfg_idle_limit (cfg_idle_limit),
    .pb_wr_valid    (pb_wr_valid),
    .pb_wr_addr     (pb_wr_addr),
    .pb_wr_data     (pb_wr_data),
    .pg_commit      (pg_commit),
    .pg_final       (pg_final),
    .pg_len         (pg_len),
    .pg_rows        (pg_rows),
    .pg_flags       (pg_flags),
    .pg_release     (pg_release),
    .pg_closed      (pg_closed),
    .flush_mark     (flush_mark),
    .idle_wake      (idle_wake),
    .busy           (ra_busy),
    .active         (ra_active)
  );

  spw_lz #(
    .COMPARE_BYTES (COMPARE_BYTES)
  ) u_lz (
    .clk           (clk_lz),
    .clk_free      (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .pb_wr_valid   (pb_wr_valid),
    .pb_wr_addr    (pb_wr_addr),
    .pb_wr_data    (pb_wr_data),
    .pg_commit     (pg_commit),
    .pg_final      (pg_final),
    .pg_len        (pg_len),
    .pg_release    (pg_release),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_lit_count (dec_lit_count),
    .dec_lit_data  (dec_lit_data),
    .dec_match     (dec_match),
    .dec_match_len (dec_match_len),
    .dec_match_off (dec_match_off),
    .dec_page_end  (dec_page_end),
    .hclear        (hclear),
    .hclear_busy   (hclear_busy),
    .mb_sel        (mb_sel),
    .mb_ce         (mb_ce),
    .mb_we         (mb_we),
    .mb_addr       (mb_addr),
    .mb_wbit       (mb_wbit),
    .mb_cmp        (mb_cmp),
    .mb_ebit       (mb_ebit),
    .mb_fail       (lz_mb_fail),
    .busy          (lz_busy),
    .active        (lz_active)
  );

  spw_pack u_pack (
    .clk           (clk_pk),
    .rst           (rst),
    .scan_en       (scan_en),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_lit_count (dec_lit_count),
    .dec_lit_data  (dec_lit_data),
    .dec_match     (dec_match),
    .dec_match_len (dec_match_len),
    .dec_match_off (dec_match_off),
    .dec_page_end  (dec_page_end),
    .pg_rows       (pg_rows),
    .pg_len        (pg_len),
    .pg_flags      (pg_flags),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_data       (st_data),
    .st_bytes      (st_bytes),
    .st_last       (st_last),
    .pd_valid      (pd_valid),
    .pd_ready      (pd_ready),
    .pd_rows       (pd_rows),
    .pd_ulen       (pd_ulen),
    .pd_clen       (pd_clen),
    .pd_flags      (pd_flags),
    .busy          (pk_busy),
    .active        (pk_active)
  );

  spw_axi_wr u_axi_wr (
    .clk            (clk_ax),
    .rst            (rst),
    .cold           (cold),
    .scan_en        (scan_en),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awlock     (axi_awlock),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_data        (st_data),
    .st_bytes       (st_bytes),
    .st_last        (st_last),
    .pd_valid       (pd_valid),
    .pd_ready       (pd_ready),
    .pd_rows        (pd_rows),
    .pd_ulen        (pd_ulen),
    .pd_clen        (pd_clen),
    .pd_flags       (pd_flags),
    .cfg_enable     (cfg_enable),
    .cfg_base       (cfg_base),
    .cfg_slots      (cfg_slots),
    .cfg_consumer   (cfg_consumer),
    .pg_closed      (pg_closed),
    .flush_mark     (flush_mark),
    .producer       (producer),
    .st_drain       (st_drain),
    .st_ring_full   (st_ring_full),
    .flush_done_set (flush_done_set),
    .err_axi        (err_axi),
    .busy           (ax_busy),
    .active         (ax_active)
  );

  spw_regs u_regs (
    .clk             (clk_rg),
    .clk_free        (clk_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .rq_req          (rq_req),
    .rq_we           (rq_we),
    .rq_addr         (rq_addr),
    .rq_wdata        (rq_wdata),
    .rq_ack          (rq_ack),
    .rq_status       (rq_status),
    .rq_rdata        (rq_rdata),
    .cfg_enable      (cfg_enable),
    .cfg_columns     (cfg_columns),
    .cfg_coltype     (cfg_coltype),
    .cfg_base        (cfg_base),
    .cfg_slots       (cfg_slots),
    .cfg_consumer    (cfg_consumer),
    .cfg_idle_limit  (cfg_idle_limit),
    .flush_req       (flush_req),
    .mbist_start     (mbist_start),
    .producer        (producer),
    .tp_idle         (tp_idle),
    .ra_busy         (ra_busy),
    .lz_busy         (lz_busy),
    .pk_busy         (pk_busy),
    .ax_busy         (ax_busy),
    .st_drain        (st_drain),
    .st_ring_full    (st_ring_full),
    .st_init         (hclear_busy),
    .flush_done_set  (flush_done_set),
    .err_batch       (err_batch),
    .err_column      (err_column),
    .err_axi         (err_axi),
    .drop            (drop),
    .mbist_running   (mbist_running),
    .mbist_done      (mbist_done),
    .mbist_pass      (mbist_pass),
    .mbist_fail_mask (mbist_fail_mask),
    .busy            (rg_busy)
  );

  spw_ring_node u_ring (
    .clk            (clk_ring),
    .rst            (ring_rst),
    .ring_id        (ring_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .core_in_reset  (rst),
    .rq_req         (rq_req),
    .rq_we          (rq_we),
    .rq_addr        (rq_addr),
    .rq_wdata       (rq_wdata),
    .rq_ack         (rq_ack),
    .rq_status      (rq_status),
    .rq_rdata       (rq_rdata)
  );

  spw_mbist u_mbist (
    .clk       (clk_mb),
    .rst       (rst),
    .start     (mbist_start),
    .mb_sel    (mb_sel),
    .mb_ce     (mb_ce),
    .mb_we     (mb_we),
    .mb_addr   (mb_addr),
    .mb_wbit   (mb_wbit),
    .mb_cmp    (mb_cmp),
    .mb_ebit   (mb_ebit),
    .mb_fail   ({lz_mb_fail, tp_mb_fail}),
    .running   (mbist_running),
    .done      (mbist_done),
    .pass      (mbist_pass),
    .fail_mask (mbist_fail_mask),
    .hclear    (hclear),
    .busy      (mb_busy)
  );

endmodule
