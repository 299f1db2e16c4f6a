// Packs row words into pages and writes them to the page buffer.
module spw_row_asm (
  input  wire         clk,
  input  wire         clk_free,
  input  wire         rst,
  input  wire         scan_en,

  // Row words
  input  wire         rw_valid,
  output wire         rw_ready,
  input  wire [63:0]  rw_data,
  input  wire         rw_first,
  input  wire [11:0]  rw_row_bytes,
  input  wire         rw_last,
  input  wire         rw_flush,
  input  wire         flush_empty,
  input  wire         tp_idle,

  input  wire [5:0]   cfg_columns,
  input  wire [15:0]  cfg_idle_limit,

  // Page buffer
  output reg          pb_wr_valid,
  output reg  [7:0]   pb_wr_addr,
  output wire [127:0] pb_wr_data,

  // Page control
  output reg  [12:0]  pg_commit,
  output reg          pg_final,
  output reg  [12:0]  pg_len,
  output wire [15:0]  pg_rows,
  output reg  [2:0]   pg_flags,
  input  wire         pg_release,
  output reg          pg_closed,
  output reg          flush_mark,
  output wire         idle_wake,    // the idle timer closes the page in this cycle
  output reg          busy,
  output reg          active
);

  localparam [12:0] PAGE_BYTES = 13'd4096;

  // PAGE STATE
  reg  [12:0] space;        // bytes left in the open page
  reg  [8:0]  rows;
  reg         mid_row;
  reg         half;         // lo holds a word waiting for its pair
  reg         closing;
  reg  [7:0]  word_idx;
  reg  [15:0] idle_count;
  reg  [8:0]  rows_out;
  reg  [1:0]  mark_delay;
  reg  [63:0] lo;
  reg  [63:0] hi;

  wire        open_words = ~closing & ~pg_final;
  wire        has_rows   = (rows != 9'd0);
  wire [12:0] fixed_size = {4'd0, cfg_columns, 3'b000} + 13'd8;

  // ACCEPT
  wire        fits      = ({1'b0, rw_row_bytes} <= space);
  wire        no_fit    = rw_valid & rw_first & ~fits & has_rows;
  assign      rw_ready  = open_words & ~no_fit;
  wire        accept    = rw_valid & rw_ready;
  wire [12:0] space_new = space - 13'd8;
  wire        row_done  = accept & rw_last;

  // CLOSE DECISION
  wire idle_now   = open_words & has_rows & tp_idle & ~mid_row & ~rw_valid;
  wire idle_due   = idle_now & (cfg_idle_limit != 16'd0) & ({1'b0, idle_count} + 17'd1 >= {1'b0, cfg_idle_limit});
  wire full_after = row_done & (space_new < fixed_size);
  wire flush_row  = row_done & rw_flush;
  wire flush_page = flush_empty & open_words & has_rows & ~mid_row;

  wire close_full  = no_fit | full_after;
  wire close_flush = flush_row | flush_page;
  wire close_now   = open_words & (close_full | close_flush | idle_due);

  wire [8:0]  rows_new = rows + {8'd0, row_done};
  wire        half_new = accept ^ half;

  // PAGE AND ROW COUNTERS
  always @(posedge clk) begin
    if (rst) begin
      space      <= PAGE_BYTES;
      rows       <= 9'd0;
      mid_row    <= 1'b0;
      closing    <= 1'b0;
      pg_final   <= 1'b0;
    end else begin
      if (pg_final & pg_release) begin
        space <= PAGE_BYTES;
        rows  <= 9'd0;
      end else begin
        if (accept)
          space <= space_new;
        rows <= rows_new;
      end

      if (accept & rw_first)
        mid_row <= ~rw_last;
      else if (row_done)
        mid_row <= 1'b0;

      closing <= close_now;

      if (closing)
        pg_final <= 1'b1;
      else if (pg_release)
        pg_final <= 1'b0;
    end
  end

  // IDLE TIMER
  // The timer counts on the free clock behind its own gate, so an open page
  // that waits for rows does not hold the unit clock.
  wire idle_enable = idle_now | (idle_count != 16'd0) | rst;
  wire idle_clk;

  spw_clock_gate u_cg_idle (
    .clk     (clk_free),
    .en      (idle_enable),
    .test_en (scan_en),
    .gclk    (idle_clk)
  );

  always @(posedge idle_clk) begin
    if (rst | ~idle_now)
      idle_count <= 16'd0;
    else
      idle_count <= idle_count + 16'd1;
  end

  assign idle_wake = idle_due;

  // FINAL PAGE VALUES
  always @(posedge clk) begin
    if (close_now) begin
      pg_len   <= PAGE_BYTES - (accept ? space_new : space);
      rows_out <= rows_new;
      pg_flags <= {close_full, idle_due, close_flush};
    end
  end

  assign pg_rows = {7'd0, rows_out};

  // PAGE-BUFFER WORDS
  // Words are paired into 16-byte writes. At a close, a word left without its
  // pair is written with zeros above it.
  wire pair_write = accept & half;
  wire pad_write  = close_now & half_new;

  always @(posedge clk) begin
    if (rst) begin
      half        <= 1'b0;
      pb_wr_valid <= 1'b0;
      word_idx    <= 8'd0;
      pg_commit   <= 13'd0;
    end else begin
      half        <= half_new & ~close_now;
      pb_wr_valid <= pair_write | pad_write;

      if (pg_final & pg_release)
        word_idx <= 8'd0;
      else if (pair_write | pad_write)
        word_idx <= word_idx + 8'd1;

      if (pg_final & pg_release)
        pg_commit <= 13'd0;
      else if (pb_wr_valid)
        pg_commit <= pg_commit + 13'd16;
    end

    if (pair_write | pad_write)
      pb_wr_addr <= word_idx;

    if (accept & ~half)
      lo <= rw_data;

    if (pair_write)
      hi <= rw_data;
    else if (pad_write)
      hi <= 64'd0;
  end

  assign pb_wr_data = {hi, lo};

  // PULSES AND BUSY
  // A flush mark goes out one cycle after pg_closed of the page it closes, and
  // never ahead of the pg_closed of a page already closing.
  // Active is low while the unit only waits: for rows, for the pair of a held
  // word, for the idle timer or for pg_release. Every event that ends such a
  // wait opens the unit gate by itself.
  wire waiting = ~rw_valid & ~flush_empty & ~pg_release & ~close_now & ~closing
               & ~pb_wr_valid & ~pg_closed & (mark_delay == 2'b00) & ~flush_mark;
  always @(posedge clk) begin
    if (rst) begin
      pg_closed  <= 1'b0;
      mark_delay <= 2'b00;
      flush_mark <= 1'b0;
      busy       <= 1'b0;
      active     <= 1'b0;
    end else begin
      pg_closed  <= closing;
      mark_delay <= {mark_delay[0], flush_row | flush_empty};
      flush_mark <= mark_delay[1];
      busy       <= has_rows | mid_row | half | closing | pg_final | pb_wr_valid
                  | (mark_delay != 2'b00) | flush_mark | rw_valid | flush_empty;
      active     <= ~waiting;
    end
  end

endmodule
