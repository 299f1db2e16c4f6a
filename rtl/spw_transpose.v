// Stages column batches in two banks and reads them out as row words.
module spw_transpose (
  input  wire         clk,
  input  wire         clk_free,
  input  wire         rst,
  input  wire         scan_en,

  // Column beats
  input  wire         in_valid,
  output wire         in_ready,
  input  wire [127:0] in_data,
  input  wire [15:0]  in_null,
  input  wire [4:0]   in_tag,
  input  wire [4:0]   in_bytes,
  input  wire         in_end_value,
  input  wire         in_end_column,
  input  wire         in_end_batch,
  input  wire         in_flush,

  input  wire [5:0]   cfg_columns,
  input  wire [127:0] cfg_coltype,
  input  wire         flush_req,

  // Row words
  output wire         rw_valid,
  input  wire         rw_ready,
  output wire [63:0]  rw_data,
  output wire         rw_first,
  output wire [11:0]  rw_row_bytes,
  output wire         rw_last,
  output wire         rw_flush,

  output reg          flush_empty,
  output reg          tp_idle,
  output reg          err_batch,
  output reg          err_column,
  output reg          drop,

  // MBIST
  input  wire         mb_sel,
  input  wire         mb_ce,
  input  wire         mb_we,
  input  wire [7:0]   mb_addr,
  input  wire         mb_wbit,
  input  wire         mb_cmp,
  input  wire         mb_ebit,
  output wire [1:0]   mb_fail,

  output reg          busy
);

  // BANK STATE
  reg         stage_bank;
  reg         read_bank;
  reg  [1:0]  holds;         // a closed batch not yet read out
  reg  [1:0]  flush_after;   // the bank's last row carries rw_flush
  reg  [10:0] rows0;
  reg  [10:0] rows1;
  reg         last_bank;     // bank of the latest accepted batch
  reg         any_batch;
  reg         empty_pend;    // flush_empty waits for the last words to leave
  reg         write_bank;

  // STAGING
  wire        wr_valid;
  wire [7:0]  wr_addr;
  wire [63:0] wr_data;
  wire        base_valid;
  wire [4:0]  base_col;
  wire [7:0]  base_addr;
  wire        close;
  wire        close_ok;
  wire        close_err_batch;
  wire        close_err_column;
  wire [10:0] close_rows;
  wire        stage_open;

  spw_transpose_stage u_stage (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_null          (in_null),
    .in_tag           (in_tag),
    .in_bytes         (in_bytes),
    .in_end_value     (in_end_value),
    .in_end_column    (in_end_column),
    .in_end_batch     (in_end_batch),
    .cfg_columns      (cfg_columns),
    .cfg_coltype      (cfg_coltype),
    .bank_free        (~holds[stage_bank]),
    .wr_valid         (wr_valid),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .base_valid       (base_valid),
    .base_col         (base_col),
    .base_addr        (base_addr),
    .close            (close),
    .close_ok         (close_ok),
    .close_err_batch  (close_err_batch),
    .close_err_column (close_err_column),
    .close_rows       (close_rows),
    .open             (stage_open)
  );

  // READ-OUT
  wire        read_start;
  wire        read_idle;
  wire        read_done;
  wire        final_seen;
  wire        final_now;
  wire        read_empty;
  wire        rd_ce;
  wire [7:0]  rd_addr;
  wire [63:0] rd_data;

  spw_transpose_read u_read (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cfg_columns  (cfg_columns),
    .cfg_coltype  (cfg_coltype),
    .start        (read_start),
    .bank         (read_bank),
    .rows         (read_bank ? rows1 : rows0),
    .flush_flag   (flush_after[read_bank]),
    .idle         (read_idle),
    .done         (read_done),
    .final_seen   (final_seen),
    .final_now    (final_now),
    .empty        (read_empty),
    .base_valid   (base_valid),
    .base_bank    (write_bank),
    .base_col     (base_col),
    .base_addr    (base_addr),
    .rd_ce        (rd_ce),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .rw_valid     (rw_valid),
    .rw_ready     (rw_ready),
    .rw_data      (rw_data),
    .rw_first     (rw_first),
    .rw_row_bytes (rw_row_bytes),
    .rw_last      (rw_last),
    .rw_flush     (rw_flush)
  );

  assign read_start = holds[read_bank] & read_idle & ~empty_pend;

  // BANKS
  wire        we0 = wr_valid & ~write_bank;
  wire        we1 = wr_valid & write_bank;
  wire [63:0] rdata0;
  wire [63:0] rdata1;

  spw_sram_256x64 u_bank0 (
    .clk     (clk_free),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (we0 | (rd_ce & ~read_bank)),
    .we      (we0),
    .addr    (we0 ? wr_addr : rd_addr),
    .wdata   (wr_data),
    .rdata   (rdata0),
    .mb_sel  (mb_sel),
    .mb_ce   (mb_ce),
    .mb_we   (mb_we),
    .mb_addr (mb_addr),
    .mb_wbit (mb_wbit),
    .mb_cmp  (mb_cmp),
    .mb_ebit (mb_ebit),
    .mb_fail (mb_fail[0])
  );

  spw_sram_256x64 u_bank1 (
    .clk     (clk_free),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (we1 | (rd_ce & read_bank)),
    .we      (we1),
    .addr    (we1 ? wr_addr : rd_addr),
    .wdata   (wr_data),
    .rdata   (rdata1),
    .mb_sel  (mb_sel),
    .mb_ce   (mb_ce),
    .mb_we   (mb_we),
    .mb_addr (mb_addr),
    .mb_wbit (mb_wbit),
    .mb_cmp  (mb_cmp),
    .mb_ebit (mb_ebit),
    .mb_fail (mb_fail[1])
  );

  assign rd_data = read_bank ? rdata1 : rdata0;

  // FLUSH MARKS
  // A mark that follows an accepted end beat goes to that batch. Any other
  // mark goes to the latest accepted batch if its last word is still to be
  // made, and otherwise becomes flush_empty once every word has left.
  wire pop       = in_valid & in_ready;
  wire keep      = close & close_ok;
  wire to_close  = keep & in_flush;
  wire fallback  = flush_req | (pop & in_flush & ~in_end_batch) | (close & ~close_ok & in_flush);
  wire last_open = holds[last_bank] & ~((last_bank == read_bank) & (final_seen | final_now));
  wire attach    = fallback & any_batch & last_open;

  always @(posedge clk) begin
    if (rst) begin
      stage_bank  <= 1'b0;
      read_bank   <= 1'b0;
      holds       <= 2'b00;
      flush_after <= 2'b00;
      last_bank   <= 1'b0;
      any_batch   <= 1'b0;
      empty_pend  <= 1'b0;
    end else begin
      if (keep) begin
        stage_bank <= ~stage_bank;
        last_bank  <= stage_bank;
        any_batch  <= 1'b1;
      end

      if (read_done)
        read_bank <= ~read_bank;

      if (keep & ~stage_bank)
        holds[0] <= 1'b1;
      else if (read_done & ~read_bank)
        holds[0] <= 1'b0;

      if (keep & stage_bank)
        holds[1] <= 1'b1;
      else if (read_done & read_bank)
        holds[1] <= 1'b0;

      if (keep & ~stage_bank)
        flush_after[0] <= to_close;
      else if (attach & ~last_bank)
        flush_after[0] <= 1'b1;

      if (keep & stage_bank)
        flush_after[1] <= to_close;
      else if (attach & last_bank)
        flush_after[1] <= 1'b1;

      if (fallback & ~attach)
        empty_pend <= 1'b1;
      else if (read_empty)
        empty_pend <= 1'b0;
    end

    if (keep & ~stage_bank)
      rows0 <= close_rows;
    if (keep & stage_bank)
      rows1 <= close_rows;

    write_bank <= stage_bank;
  end

  // PULSES AND STATUS
  always @(posedge clk) begin
    if (rst) begin
      flush_empty <= 1'b0;
      err_batch   <= 1'b0;
      err_column  <= 1'b0;
      drop        <= 1'b0;
      tp_idle     <= 1'b1;
      busy        <= 1'b0;
    end else begin
      flush_empty <= empty_pend & read_empty;
      err_batch   <= close & close_err_batch;
      err_column  <= close & close_err_column;
      drop        <= close & ~close_ok;
      tp_idle     <= ~(stage_open | in_valid | (holds != 2'b00) | ~read_idle | ~read_empty);
      busy        <= stage_open | in_valid | (holds != 2'b00) | ~read_idle | ~read_empty
                   | empty_pend | flush_req | wr_valid | base_valid;
    end
  end

endmodule
