// Packer: turns literal and match decisions into the page's sequence stream.
module spw_pack (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // Decisions from u_lz
  input  wire         dec_valid,
  output wire         dec_ready,
  input  wire [2:0]   dec_lit_count,
  input  wire [31:0]  dec_lit_data,
  input  wire         dec_match,
  input  wire [8:0]   dec_match_len,
  input  wire [11:0]  dec_match_off,
  input  wire         dec_page_end,
  input  wire [15:0]  pg_rows,
  input  wire [12:0]  pg_len,
  input  wire [2:0]   pg_flags,

  // Sequence beats to u_axi_wr
  output wire         st_valid,
  input  wire         st_ready,
  output wire [127:0] st_data,
  output wire [4:0]   st_bytes,
  output wire         st_last,

  // Page descriptor to u_axi_wr
  output wire         pd_valid,
  input  wire         pd_ready,
  output wire [15:0]  pd_rows,
  output wire [12:0]  pd_ulen,
  output wire [12:0]  pd_clen,
  output wire [2:0]   pd_flags,

  output reg          busy,
  output reg          active
);

  wire         lit_wr_en;
  wire [6:0]   lit_wr_ptr;
  wire [31:0]  lit_wr_data;
  wire [6:0]   lit_rd_ptr;
  wire [127:0] lit_window;
  wire [4:0]   lit_read;
  wire         seq_push;
  wire [45:0]  seq_data;
  wire         seq_pop;
  wire [45:0]  seq_head;
  wire [3:0]   seq_count;
  wire         last_beat_done;
  wire         intake_holding;
  wire         emit_holding;
  wire         emit_moving;

  spw_pack_intake u_intake (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_lit_count  (dec_lit_count),
    .dec_lit_data   (dec_lit_data),
    .dec_match      (dec_match),
    .dec_match_len  (dec_match_len),
    .dec_match_off  (dec_match_off),
    .dec_page_end   (dec_page_end),
    .pg_rows        (pg_rows),
    .pg_len         (pg_len),
    .pg_flags       (pg_flags),
    .lit_wr_en      (lit_wr_en),
    .lit_wr_ptr     (lit_wr_ptr),
    .lit_wr_data    (lit_wr_data),
    .push           (seq_push),
    .push_data      (seq_data),
    .seq_count      (seq_count),
    .seq_pop        (seq_pop),
    .lit_read       (lit_read),
    .last_beat_done (last_beat_done),
    .pd_valid       (pd_valid),
    .pd_ready       (pd_ready),
    .pd_rows        (pd_rows),
    .pd_ulen        (pd_ulen),
    .pd_clen        (pd_clen),
    .pd_flags       (pd_flags),
    .holding        (intake_holding)
  );

  spw_pack_litbuf u_litbuf (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .wr_en     (lit_wr_en),
    .wr_ptr    (lit_wr_ptr),
    .wr_data   (lit_wr_data),
    .rd_ptr    (lit_rd_ptr),
    .rd_window (lit_window)
  );

  spw_pack_seqq u_seqq (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (seq_push),
    .push_data   (seq_data),
    .pop         (seq_pop),
    .head        (seq_head),
    .count       (seq_count)
  );

  spw_pack_emit u_emit (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .head_valid     (seq_count != 4'd0),
    .head           (seq_head),
    .pop            (seq_pop),
    .lit_rd_ptr     (lit_rd_ptr),
    .lit_window     (lit_window),
    .lit_read       (lit_read),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_data        (st_data),
    .st_bytes       (st_bytes),
    .st_last        (st_last),
    .last_beat_done (last_beat_done),
    .holding        (emit_holding),
    .moving         (emit_moving)
  );

  // BUSY AND ACTIVE
  // A decision taken this cycle is work in the next one even if nothing holds it yet.
  // Active is low while the unit only waits: for a decision, or for u_axi_wr to
  // take a beat or the descriptor. Partial literals and a part-filled beat are
  // held without a clock until the next decision arrives.
  wire waiting = ~(dec_valid & dec_ready) & ~(st_valid & st_ready) & ~(pd_valid & pd_ready)
               & ~emit_moving;

  always @(posedge clk) begin
    if (rst) begin
      busy   <= 1'b0;
      active <= 1'b0;
    end else begin
      busy   <= intake_holding | emit_holding | (seq_count != 4'd0) | (dec_valid & dec_ready);
      active <= ~waiting;
    end
  end

endmodule
