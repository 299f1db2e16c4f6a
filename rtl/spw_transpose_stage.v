// Writes the beats of a batch into its bank and checks the batch limit.
module spw_transpose_stage (
  input  wire         clk,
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

  input  wire [5:0]   cfg_columns,
  input  wire [127:0] cfg_coltype,
  input  wire         bank_free,

  // Bank writes, one cycle after the step that makes them
  output reg          wr_valid,
  output reg  [7:0]   wr_addr,
  output reg  [63:0]  wr_data,

  // First data word of each column
  output reg          base_valid,
  output reg  [4:0]   base_col,
  output reg  [7:0]   base_addr,

  // Batch end
  output wire         close,
  output wire         close_ok,
  output wire         close_err_batch,
  output wire         close_err_column,
  output wire [10:0]  close_rows,
  output reg          open
);

  localparam HI  = 0;
  localparam PAD = 1;
  localparam LEN = 2;
  localparam NUL = 3;

  // BATCH AND COLUMN STATE
  reg  [5:0]  col_idx;      // saturates at 32
  reg         col_first;
  reg  [11:0] vcnt;         // values completed in the column, saturating
  reg  [10:0] rows;
  reg         err_col;
  reg         err_size;
  reg  [7:0]  up_ptr;
  reg  [7:0]  down_ptr;
  reg  [8:0]  free_words;
  reg  [7:0]  null_slot;
  reg  [2:0]  acc_bytes;
  reg  [11:0] len_cur;
  reg  [3:0]  pending;
  reg  [2:0]  col_type;     // {variable, width code}
  reg         primed;

  reg  [55:0] data_acc;
  reg  [63:0] len_acc;
  reg  [63:0] null_acc;

  wire        col_var = col_type[2];
  wire [1:0]  wcode   = col_type[1:0];
  wire [5:0]  last_col = cfg_columns - 6'd1;

  // STEP SELECTION
  // A beat takes a LO step and then the pending steps, lowest first. The LO
  // step plans the others from the beat and the state at its start. The
  // first beat of a batch waits one cycle, because the unit clock may have
  // been stopped while the schema changed and col_type must be reloaded.
  wire        active  = in_valid & bank_free & primed;
  wire        lo_step = active & (pending == 4'b0000);
  wire [3:0]  step    = pending & ~(pending - 4'b0001);
  wire        do_hi   = active & step[HI];
  wire        do_pad  = active & step[PAD];
  wire        do_len  = active & step[LEN];
  wire        do_nul  = active & step[NUL];
  wire [3:0]  left    = pending & ~step;

  // BEAT SIZES
  wire        over8    = in_bytes[4] | (in_bytes[3] & (in_bytes[2:0] != 3'd0));
  wire [3:0]  lo_bytes = (in_bytes[4] | in_bytes[3]) ? 4'd8 : {1'b0, in_bytes[2:0]};
  wire [3:0]  hi_bytes = in_bytes[4] ? 4'd8 : {1'b0, in_bytes[2:0]};
  wire [4:0]  nvals    = in_bytes >> wcode;
  wire [2:0]  end_fill = acc_bytes + in_bytes[2:0];

  wire [4:0]  vadd     = col_var ? {4'd0, in_end_value} : nvals;
  wire [12:0] vsum     = {1'b0, vcnt} + {8'd0, vadd};
  wire [11:0] vcnt_new = vsum[12] ? 12'hFFF : vsum[11:0];

  // PLAN
  wire need_hi  = over8;
  wire need_pad = col_var & in_end_value & (end_fill != 3'd0);
  wire need_len = col_var & ((in_end_value & (vcnt[1:0] == 2'd3)) | in_end_column);
  wire need_nul = col_var ? ((in_end_value & (vcnt[5:0] == 6'd63)) | in_end_column)
                          : (((vcnt_new[5:0] == 6'd0) & (nvals != 5'd0)) | in_end_column);
  wire [3:0] plan = {need_nul, need_len, need_pad, need_hi};

  wire pop = lo_step ? (plan == 4'b0000) : (active & (left == 4'b0000));
  assign in_ready = pop;

  // VARIABLE DATA MERGE
  // The half beat is rotated by the bytes already held, so one word can be
  // completed and the rest kept for the next word.
  wire [63:0]  half      = lo_step ? in_data[63:0] : in_data[127:64];
  wire [3:0]   half_n    = lo_step ? lo_bytes : hi_bytes;
  wire [6:0]   shift     = {1'b0, acc_bytes, 3'b000};
  wire [63:0]  rot       = (half << shift) | (half >> (7'd64 - shift));
  wire [7:0]   keep_lane = ~(8'hFF << acc_bytes);
  wire [63:0]  keep_mask;
  wire [63:0]  merged;
  wire [3:0]   fill      = {1'b0, acc_bytes} + half_n;
  wire         word_full = fill[3];

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      assign keep_mask[lane*8 +: 8] = {8{keep_lane[lane]}};
    end
  endgenerate

  assign merged = ({8'h00, data_acc} & keep_mask) | (rot & ~keep_mask);

  wire [63:0]  pad_word  = {8'h00, data_acc} & keep_mask;

  // VALUE LENGTH
  wire [11:0]  len_total = len_cur + {7'd0, in_bytes};

  // NULL FLAGS
  // Fixed beats cover an aligned block of 16 / width values, so every flag
  // lands at a constant offset within its block. A variable value sets one.
  wire [5:0]  low_mask = col_var ? 6'd0 : ({2'b00, 4'hF} >> wcode);
  wire        null_upd = lo_step & (col_var ? in_end_value : (nvals != 5'd0));
  reg  [63:0] null_hit;
  reg  [63:0] null_pat;
  integer     bit_idx;

  always @(*) begin
    for (bit_idx = 0; bit_idx < 64; bit_idx = bit_idx + 1) begin
      null_hit[bit_idx] = (((bit_idx[5:0] ^ vcnt[5:0]) & ~low_mask) == 6'd0);
      if (col_var)
        null_pat[bit_idx] = in_null[0];
      else
        case (wcode)
          2'd0:    null_pat[bit_idx] = in_null[bit_idx % 16];
          2'd1:    null_pat[bit_idx] = in_null[bit_idx % 8];
          2'd2:    null_pat[bit_idx] = in_null[bit_idx % 4];
          default: null_pat[bit_idx] = in_null[bit_idx % 2];
        endcase
    end
  end

  // BANK SPACE
  wire        reserve   = (lo_step & col_first) | (do_nul & ~in_end_column);
  wire        up_write  = lo_step ? (col_var ? word_full : (in_bytes != 5'd0))
                                  : (do_hi ? (col_var ? word_full : 1'b1) : do_pad);
  wire        down_take = reserve | do_len;
  wire [1:0]  alloc     = {1'b0, up_write} + {1'b0, down_take};
  wire        no_room   = free_words < {7'd0, alloc};

  // CHECKS
  wire tag_bad    = lo_step & ((in_tag != col_idx[4:0]) | (col_idx > last_col));
  wire col0_end   = lo_step & in_end_column & (col_idx == 6'd0);
  wire rows_bad   = col0_end & ((vcnt_new > 12'd1024) | (vcnt_new == 12'd0));
  wire count_bad  = lo_step & in_end_column & (col_idx != 6'd0) & (vcnt_new != {1'b0, rows});
  wire open_value = lo_step & in_end_column & col_var & ~in_end_value;
  wire end_bad    = lo_step & in_end_batch & (~in_end_column | (col_idx != last_col));

  wire err_col_d  = err_col | tag_bad | count_bad | open_value | end_bad;
  wire err_size_d = err_size | rows_bad | ((lo_step | do_hi | do_pad | do_len | do_nul) & no_room);

  assign close            = pop & in_end_batch;
  assign close_ok         = ~err_col_d & ~err_size_d;
  assign close_err_column = err_col_d;
  assign close_err_batch  = ~err_col_d & err_size_d;
  assign close_rows       = rows;

  // SEQUENCING
  wire col_done = pop & in_end_column;
  wire [5:0] col_next = close ? 6'd0 : (col_done & ~col_idx[5]) ? col_idx + 6'd1 : col_idx;
  wire [3:0] type_code = cfg_coltype[col_next[4:0]*4 +: 4];

  always @(posedge clk) begin
    if (rst | close) begin
      col_idx    <= 6'd0;
      col_first  <= 1'b1;
      vcnt       <= 12'd0;
      rows       <= 11'd0;
      err_col    <= 1'b0;
      err_size   <= 1'b0;
      up_ptr     <= 8'd0;
      down_ptr   <= 8'd255;
      free_words <= 9'd256;
      acc_bytes  <= 3'd0;
      len_cur    <= 12'd0;
      pending    <= 4'b0000;
      open       <= 1'b0;
      primed     <= 1'b0;
    end else begin
      if (in_valid)
        primed <= 1'b1;

      col_idx  <= col_next;
      err_col  <= err_col_d;
      err_size <= err_size_d;

      if (lo_step)
        open <= 1'b1;

      if (lo_step)
        pending <= plan;
      else if (active)
        pending <= left;

      if (col0_end)
        rows <= vcnt_new[10:0];

      if (col_done)
        col_first <= 1'b1;
      else if (lo_step)
        col_first <= 1'b0;

      if (col_done)
        vcnt <= 12'd0;
      else if (lo_step)
        vcnt <= vcnt_new;

      if (lo_step) begin
        if (in_end_value | in_end_column)
          len_cur <= 12'd0;
        else
          len_cur <= len_total;
      end

      if (col_done)
        acc_bytes <= 3'd0;
      else if (col_var & (lo_step | do_hi))
        acc_bytes <= fill[2:0];
      else if (do_pad)
        acc_bytes <= 3'd0;

      if (up_write)
        up_ptr <= up_ptr + 8'd1;
      if (down_take)
        down_ptr <= down_ptr - 8'd1;
      if (no_room)
        free_words <= 9'd0;
      else
        free_words <= free_words - {7'd0, alloc};
    end

    if (reserve)
      null_slot <= down_ptr;

    col_type <= (type_code == 4'd4) ? 3'b100
              : (type_code[3:2] != 2'b00) ? 3'b011
              : {1'b0, type_code[1:0]};
  end

  // ACCUMULATORS
  wire acc_load  = col_var & (lo_step | do_hi);
  wire len_load  = lo_step & col_var & in_end_value;
  wire gclk_data;
  wire gclk_len;
  wire gclk_null;

  spw_clock_gate u_cg_data (
    .clk     (clk),
    .en      (acc_load | rst),
    .test_en (scan_en),
    .gclk    (gclk_data)
  );

  spw_clock_gate u_cg_len (
    .clk     (clk),
    .en      (len_load | rst),
    .test_en (scan_en),
    .gclk    (gclk_len)
  );

  spw_clock_gate u_cg_null (
    .clk     (clk),
    .en      (null_upd | rst),
    .test_en (scan_en),
    .gclk    (gclk_null)
  );

  always @(posedge gclk_data)
    data_acc <= word_full ? rot[55:0] : merged[55:0];

  always @(posedge gclk_len) begin
    case (vcnt[1:0])
      2'd0:    len_acc[15:0]  <= {4'd0, len_total};
      2'd1:    len_acc[31:16] <= {4'd0, len_total};
      2'd2:    len_acc[47:32] <= {4'd0, len_total};
      default: len_acc[63:48] <= {4'd0, len_total};
    endcase
  end

  always @(posedge gclk_null)
    null_acc <= (null_pat & null_hit) | (null_acc & ~null_hit);

  // WRITE REGISTER
  wire        write_now = up_write | do_len | do_nul;
  wire [7:0]  write_addr = do_len ? down_ptr : do_nul ? null_slot : up_ptr;
  wire [63:0] write_data = do_len ? len_acc
                         : do_nul ? null_acc
                         : do_pad ? pad_word
                         : col_var ? merged
                         : half;
  wire        gclk_wr;

  spw_clock_gate u_cg_wr (
    .clk     (clk),
    .en      (write_now | rst),
    .test_en (scan_en),
    .gclk    (gclk_wr)
  );

  always @(posedge gclk_wr) begin
    wr_addr <= write_addr;
    wr_data <= write_data;
  end

  always @(posedge clk) begin
    if (rst)
      wr_valid <= 1'b0;
    else
      wr_valid <= write_now;
  end

  // COLUMN BASES
  always @(posedge clk) begin
    if (rst)
      base_valid <= 1'b0;
    else
      base_valid <= lo_step & col_first & ~col_idx[5];
    if (lo_step & col_first) begin
      base_col  <= col_idx[4:0];
      base_addr <= up_ptr;
    end
  end

endmodule
