// Reads a staged batch out of its bank as 8-byte row words in row order.
module spw_transpose_read (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire [5:0]   cfg_columns,
  input  wire [127:0] cfg_coltype,

  // Batch hand-over
  input  wire         start,
  input  wire         bank,
  input  wire [10:0]  rows,
  input  wire         flush_flag,
  output wire         idle,
  output wire         done,
  output reg          final_seen,
  output wire         final_now,
  output wire         empty,

  // Column bases from staging
  input  wire         base_valid,
  input  wire         base_bank,
  input  wire [4:0]   base_col,
  input  wire [7:0]   base_addr,

  // Bank read port
  output wire         rd_ce,
  output wire [7:0]   rd_addr,
  input  wire [63:0]  rd_data,

  // Row words
  output wire         rw_valid,
  input  wire         rw_ready,
  output wire [63:0]  rw_data,
  output wire         rw_first,
  output wire [11:0]  rw_row_bytes,
  output wire         rw_last,
  output wire         rw_flush
);

  localparam PH_FILL  = 3'd0;
  localparam PH_LEN   = 3'd1;
  localparam PH_MAP   = 3'd2;
  localparam PH_SLOT  = 3'd3;
  localparam PH_DWAIT = 3'd4;
  localparam PH_DATA  = 3'd5;

  localparam OP_FILL  = 3'd0;
  localparam OP_LEN   = 3'd1;
  localparam OP_MAP   = 3'd2;
  localparam OP_SLOTF = 3'd3;
  localparam OP_SLOTV = 3'd4;
  localparam OP_DATA  = 3'd5;

  // First set bit, with a found flag in bit 5
  function [5:0] first_set;
    input [31:0] bits;
    integer i;
    begin
      first_set = 6'd0;
      for (i = 31; i >= 0; i = i - 1)
        if (bits[i])
          first_set = {1'b1, i[4:0]};
    end
  endfunction

  // SCHEMA
  reg  [31:0] var_mask;
  reg  [31:0] col_mask;
  reg  [63:0] wcode_all;
  integer     col_idx;

  always @(*) begin
    for (col_idx = 0; col_idx < 32; col_idx = col_idx + 1) begin
      var_mask[col_idx] = (cfg_coltype[col_idx*4 +: 4] == 4'd4);
      col_mask[col_idx] = (col_idx[5:0] < cfg_columns);
      if (cfg_coltype[col_idx*4+2 +: 2] != 2'b00)
        wcode_all[col_idx*2 +: 2] = 2'd3;
      else
        wcode_all[col_idx*2 +: 2] = cfg_coltype[col_idx*4 +: 2];
    end
  end

  wire [31:0] var_cols  = var_mask & col_mask;
  wire [4:0]  last_col  = cfg_columns[4:0] - 5'd1;
  wire [11:0] base_size = {3'd0, cfg_columns, 3'd0} + 12'd8;

  // SEQUENCER STATE
  reg         seq_on;
  reg         issued;
  reg  [2:0]  phase;
  reg  [4:0]  col;
  reg  [9:0]  row;
  reg  [9:0]  last_row;
  reg  [7:0]  top;
  reg  [7:0]  dec_fixed;
  reg  [7:0]  dec_var;
  reg  [11:0] bytes_left;

  // PIPELINE STATE
  reg         v1;
  reg         v2;
  reg         v3;
  reg  [2:0]  op1;
  reg  [2:0]  op2;
  reg  [2:0]  op3;
  reg  [4:0]  col1;
  reg  [4:0]  col2;
  reg  [4:0]  col3;
  reg  [2:0]  r8_1;
  reg  [2:0]  r8_2;
  reg  [2:0]  r8_3;
  reg  [2:0]  lane1;
  reg  [2:0]  lane2;
  reg  [2:0]  lane3;
  reg  [1:0]  wcode1;
  reg  [1:0]  wcode2;
  reg  [1:0]  wcode3;
  reg         dlast1;
  reg         dlast2;
  reg         dlast3;
  reg         lrow1;
  reg         lrow2;
  reg         lrow3;
  reg  [7:0]  addr1;
  reg  [63:0] rd_q;
  reg         null3;
  reg  [11:0] len3;
  reg  [11:0] size_acc;
  reg  [11:0] off_acc;

  // Output skid: B drives the row-word port, A catches the word in flight
  reg         oa_valid;
  reg         ob_valid;
  reg  [78:0] oa_word;
  reg  [78:0] ob_word;

  wire advance = ~oa_valid;

  // REGISTER BANK READS
  wire [511:0] ptr_flat;
  wire [255:0] lbase_flat;
  wire [415:0] len_flat;
  wire [255:0] cache_flat;

  wire [7:0]  ptr_cur   = ptr_flat[{bank, col}*8 +: 8];
  wire [7:0]  lbase_cur = lbase_flat[col*8 +: 8];
  wire [1:0]  wcode     = wcode_all[col*2 +: 2];
  wire        col_var   = var_mask[col];

  reg  [31:0] nz_bits;
  integer     nz_idx;

  always @(*)
    for (nz_idx = 0; nz_idx < 32; nz_idx = nz_idx + 1)
      nz_bits[nz_idx] = len_flat[nz_idx*13 + 12];

  wire [31:0] nz_cols = nz_bits & var_cols;
  wire [31:0] above   = 32'hFFFF_FFFE << col;

  // SEQUENCER
  wire [5:0]  first_var  = first_set(var_cols);
  wire [5:0]  next_var   = first_set(var_cols & above);
  wire [5:0]  first_data = first_set(nz_cols);
  wire [5:0]  next_data  = first_set(nz_cols & above);
  wire        len_hazard = (v1 & (op1 == OP_LEN)) | (v2 & (op2 == OP_LEN)) | (v3 & (op3 == OP_LEN));
  wire        last_word  = (bytes_left[11:4] == 8'd0) & ~(bytes_left[3] & (bytes_left[2:0] != 3'd0));
  wire [4:0]  data_pick  = (phase == PH_DATA) ? next_data[4:0] : first_data[4:0];
  wire [11:0] pick_len   = len_flat[data_pick*13 +: 12];

  wire [3:0]  g_row      = row[9:6];
  wire [7:0]  g17        = {g_row, 4'd0} + {4'd0, g_row};
  wire [7:0]  stride     = col_var ? g17 : {4'd0, g_row};
  wire [7:0]  row_words  = (wcode == 2'd0) ? {1'b0, row[9:3]}
                         : (wcode == 2'd1) ? row[9:2]
                         : (wcode == 2'd2) ? row[8:1]
                         : row[7:0];
  wire [2:0]  slot_lane  = (wcode == 2'd0) ? row[2:0]
                         : (wcode == 2'd1) ? {row[1:0], 1'b0}
                         : (wcode == 2'd2) ? {row[0], 2'b00}
                         : 3'd0;
  wire        row_is_last = (row == last_row);
  wire [9:0]  row_inc     = row + 10'd1;

  reg         op_valid;
  reg  [2:0]  op;
  reg  [7:0]  op_addr;
  reg  [2:0]  op_lane;
  reg         op_dlast;
  reg         lbase_we;
  reg         ptr_we;
  reg         row_end;
  reg         data_enter;
  reg  [2:0]  phase_d;
  reg  [4:0]  col_d;
  reg  [11:0] bytes_left_d;
  reg  [7:0]  top_d;

  always @(*) begin
    op_valid     = 1'b0;
    op           = OP_MAP;
    op_addr      = ptr_cur;
    op_lane      = 3'd0;
    op_dlast     = 1'b0;
    lbase_we     = 1'b0;
    ptr_we       = 1'b0;
    row_end      = 1'b0;
    data_enter   = 1'b0;
    phase_d      = phase;
    col_d        = col;
    bytes_left_d = bytes_left;
    top_d        = top;

    case (phase)
      PH_FILL: begin
        op_valid = 1'b1;
        op       = OP_FILL;
        op_addr  = top - stride;
        op_lane  = row[5:3];
        lbase_we = col_var;
        top_d    = top - (col_var ? dec_var : dec_fixed);
        if (col == last_col) begin
          phase_d = first_var[5] ? PH_LEN : PH_MAP;
          col_d   = first_var[4:0];
        end else begin
          col_d   = col + 5'd1;
        end
      end
      PH_LEN: begin
        op_valid = 1'b1;
        op       = OP_LEN;
        op_addr  = lbase_cur - {4'd0, row[5:2]};
        op_lane  = {1'b0, row[1:0]};
        if (next_var[5]) begin
          col_d   = next_var[4:0];
        end else begin
          phase_d = PH_MAP;
        end
      end
      PH_MAP: begin
        op_valid = 1'b1;
        op       = OP_MAP;
        phase_d  = PH_SLOT;
        col_d    = 5'd0;
      end
      PH_SLOT: begin
        op_valid = 1'b1;
        op       = col_var ? OP_SLOTV : OP_SLOTF;
        op_addr  = ptr_cur + row_words;
        op_lane  = slot_lane;
        if (col == last_col)
          data_enter = 1'b1;
        else
          col_d = col + 5'd1;
      end
      PH_DWAIT: begin
        data_enter = 1'b1;
      end
      default: begin
        op_valid = 1'b1;
        op       = OP_DATA;
        op_dlast = last_word & ~next_data[5];
        ptr_we   = 1'b1;
        if (!last_word) begin
          bytes_left_d = bytes_left - 12'd8;
        end else if (next_data[5]) begin
          col_d        = next_data[4:0];
          bytes_left_d = pick_len;
        end else begin
          row_end = 1'b1;
        end
      end
    endcase

    // Entering the variable bytes of the row
    if (data_enter) begin
      if (len_hazard) begin
        phase_d = PH_DWAIT;
      end else if (first_data[5]) begin
        phase_d      = PH_DATA;
        col_d        = first_data[4:0];
        bytes_left_d = pick_len;
      end else begin
        row_end = 1'b1;
      end
    end

    // Next row
    if (row_end & ~row_is_last) begin
      if (row_inc[2:0] == 3'd0) begin
        phase_d = PH_FILL;
        col_d   = 5'd0;
        top_d   = 8'd255;
      end else begin
        phase_d = first_var[5] ? PH_LEN : PH_MAP;
        col_d   = first_var[4:0];
      end
    end
  end

  // Bank sizes per column, from the row count
  // Null words per column, and length words per variable column modulo 256
  wire [7:0]  g_words = {3'd0, rows[10:6]} + {7'd0, rows[5:0] != 6'd0};
  wire [7:0]  l_words = rows[9:2] + {7'd0, rows[1:0] != 2'd0};

  always @(posedge clk) begin
    if (rst) begin
      seq_on <= 1'b0;
      issued <= 1'b0;
    end else if (start) begin
      seq_on <= 1'b1;
      issued <= 1'b0;
    end else if (done) begin
      issued <= 1'b0;
    end else if (advance & seq_on & row_end & row_is_last) begin
      seq_on <= 1'b0;
      issued <= 1'b1;
    end

    if (start) begin
      phase     <= PH_FILL;
      col       <= 5'd0;
      row       <= 10'd0;
      top       <= 8'd255;
      last_row  <= rows[9:0] - 10'd1;
      dec_fixed <= g_words;
      dec_var   <= g_words + l_words;
    end else if (advance & seq_on) begin
      phase      <= phase_d;
      col        <= col_d;
      top        <= top_d;
      bytes_left <= bytes_left_d;
      if (row_end)
        row <= row_inc;
    end
  end

  // PIPELINE
  wire issue = advance & seq_on & op_valid;
  wire op_read = (op == OP_FILL) | (op == OP_LEN) | (op == OP_SLOTF) | (op == OP_DATA);
  reg  read1;
  reg  read2;

  always @(posedge clk) begin
    if (rst) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
    end else if (advance) begin
      v1 <= issue;
      v2 <= v1;
      v3 <= v2;
    end

    if (issue) begin
      op1    <= op;
      read1  <= op_read;
      col1   <= col;
      addr1  <= op_addr;
      r8_1   <= row[2:0];
      lane1  <= op_lane;
      wcode1 <= wcode;
      dlast1 <= op_dlast;
      lrow1  <= row_is_last;
    end

    if (advance & v1) begin
      op2    <= op1;
      read2  <= read1;
      col2   <= col1;
      r8_2   <= r8_1;
      lane2  <= lane1;
      wcode2 <= wcode1;
      dlast2 <= dlast1;
      lrow2  <= lrow1;
    end
  end

  assign rd_ce   = v1 & read1 & advance;
  assign rd_addr = addr1;

  // Stage 2 registers the bank word and the per-column operands
  wire [7:0]  cache_row = cache_flat[col2*8 +: 8];
  wire [11:0] len_row   = len_flat[col2*13 +: 12];
  wire        gclk_s2;

  spw_clock_gate u_cg_s2 (
    .clk     (clk),
    .en      ((advance & v2) | rst),
    .test_en (scan_en),
    .gclk    (gclk_s2)
  );

  always @(posedge gclk_s2) begin
    if (read2)
      rd_q <= rd_data;
    op3    <= op2;
    col3   <= col2;
    r8_3   <= r8_2;
    lane3  <= lane2;
    wcode3 <= wcode2;
    dlast3 <= dlast2;
    lrow3  <= lrow2;
    null3  <= cache_row[r8_2];
    len3   <= len_row;
  end

  // STAGE 3 WORD
  wire [7:0]  byte0   = rd_q[lane3*8 +: 8];
  wire [7:0]  byte1   = rd_q[{lane3[2:1], 1'b1}*8 +: 8];
  wire [15:0] bytes23 = lane3[2] ? rd_q[63:48] : rd_q[31:16];
  wire [63:0] fixed_value = {(wcode3 == 2'd3) ? rd_q[63:32] : 32'd0,
                             wcode3[1] ? bytes23 : 16'd0,
                             (wcode3 != 2'd0) ? byte1 : 8'd0,
                             byte0};
  wire [11:0] len_value = rd_q[lane3[1:0]*16 +: 12];

  reg  [31:0] bitmap;
  integer     map_idx;

  always @(*)
    for (map_idx = 0; map_idx < 32; map_idx = map_idx + 1)
      bitmap[map_idx] = cache_flat[map_idx*8 + {29'd0, r8_3}] & col_mask[map_idx];

  function [11:0] pad8;
    input [11:0] length;
    pad8 = {length[11:3] + {8'd0, length[2:0] != 3'd0}, 3'b000};
  endfunction

  reg [63:0] word3;

  always @(*) begin
    case (op3)
      OP_MAP:   word3 = {32'd0, bitmap};
      OP_SLOTF: word3 = null3 ? 64'd0 : fixed_value;
      OP_SLOTV: word3 = null3 ? 64'd0 : {32'd0, 4'd0, len3, 4'd0, off_acc};
      default:  word3 = rd_q;
    endcase
  end

  wire out3    = (op3 == OP_MAP) | (op3 == OP_SLOTF) | (op3 == OP_SLOTV) | (op3 == OP_DATA);
  wire is_slot = (op3 == OP_SLOTF) | (op3 == OP_SLOTV);
  wire last3   = ((op3 == OP_DATA) & dlast3) | (is_slot & (col3 == last_col) & (nz_cols == 32'd0));
  wire push    = advance & v3 & out3;
  wire step3   = advance & v3;

  assign final_now = push & lrow3 & last3;

  always @(posedge clk) begin
    if (start) begin
      size_acc <= base_size;
    end else if (step3 & (op3 == OP_LEN)) begin
      size_acc <= size_acc + pad8(len_value);
    end else if (step3 & (op3 == OP_MAP)) begin
      size_acc <= base_size;
    end

    if (step3 & (op3 == OP_MAP))
      off_acc <= base_size;
    else if (step3 & (op3 == OP_SLOTV))
      off_acc <= off_acc + pad8(len3);

    if (rst | done)
      final_seen <= 1'b0;
    else if (final_now)
      final_seen <= 1'b1;
  end

  // OUTPUT SKID
  wire [78:0] word_in = {lrow3 & last3 & flush_flag, last3, op3 == OP_MAP, size_acc, word3};
  wire b_load  = ~ob_valid | rw_ready;
  wire into_a  = ~b_load & ~rst;
  wire into_b  = b_load & ~rst;
  wire keep_a  = oa_valid & ~b_load & ~rst;
  wire a_to_b  = oa_valid & b_load & ~rst;
  wire keep_b  = ob_valid & ~b_load & ~rst;
  wire a_valid_d = (push & into_a) | keep_a;

  always @(posedge clk) begin
    oa_valid <= a_valid_d;
    ob_valid <= (push & into_b) | a_to_b | keep_b;
  end

  wire gclk_oa;
  wire gclk_ob;

  spw_clock_gate u_cg_oa (
    .clk     (clk),
    .en      (push | rst),
    .test_en (scan_en),
    .gclk    (gclk_oa)
  );

  spw_clock_gate u_cg_ob (
    .clk     (clk),
    .en      (b_load | rst),
    .test_en (scan_en),
    .gclk    (gclk_ob)
  );

  always @(posedge gclk_oa)
    oa_word <= word_in;

  always @(posedge gclk_ob)
    ob_word <= oa_valid ? oa_word : word_in;

  assign rw_valid     = ob_valid;
  assign rw_data      = ob_word[63:0];
  assign rw_row_bytes = ob_word[75:64];
  assign rw_first     = ob_word[76];
  assign rw_last      = ob_word[77];
  assign rw_flush     = ob_word[78];

  // STATUS
  wire pipe_empty = ~v1 & ~v2 & ~v3;

  assign done  = issued & pipe_empty;
  assign idle  = ~seq_on & ~issued;
  assign empty = pipe_empty & ~oa_valid & ~ob_valid;

  // COLUMN POINTERS
  // Each bank keeps a pointer per column: the first data word, which staging
  // writes, and for a variable column the next data word, which read-out
  // advances. Staging and read-out never use the same bank.
  wire [7:0] ptr_next = ptr_cur + 8'd1;

  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : g_ptr
      localparam integer IN_BANK = entry / 32;
      localparam integer IN_COL  = entry % 32;
      wire       staged  = base_valid & (base_bank == IN_BANK[0]) & (base_col == IN_COL[4:0]);
      wire       stepped = issue & ptr_we & (bank == IN_BANK[0]) & (col == IN_COL[4:0]);
      wire       gclk_entry;
      reg  [7:0] value;

      spw_clock_gate u_cg (
        .clk     (clk),
        .en      (staged | stepped | rst),
        .test_en (scan_en),
        .gclk    (gclk_entry)
      );

      always @(posedge gclk_entry)
        value <= staged ? base_addr : ptr_next;

      assign ptr_flat[entry*8 +: 8] = value;
    end
  endgenerate

  // LENGTH BLOCK BASES, ROW LENGTHS AND NULL CACHE
  wire [7:0] lbase_next = top + ~stride;
  wire [7:0] fill_byte  = rd_q[lane3*8 +: 8];

  generate
    for (entry = 0; entry < 32; entry = entry + 1) begin : g_col
      localparam integer IN_COL = entry;
      wire        lbase_en = issue & lbase_we & (col == IN_COL[4:0]);
      wire        len_en   = step3 & (op3 == OP_LEN) & (col3 == IN_COL[4:0]);
      wire        cache_en = step3 & (op3 == OP_FILL) & (col3 == IN_COL[4:0]);
      wire        gclk_lbase;
      wire        gclk_len;
      wire        gclk_cache;
      reg  [7:0]  lbase;
      reg  [12:0] len;
      reg  [7:0]  cache;

      spw_clock_gate u_cg_lbase (
        .clk     (clk),
        .en      (lbase_en | rst),
        .test_en (scan_en),
        .gclk    (gclk_lbase)
      );

      spw_clock_gate u_cg_len (
        .clk     (clk),
        .en      (len_en | rst),
        .test_en (scan_en),
        .gclk    (gclk_len)
      );

      spw_clock_gate u_cg_cache (
        .clk     (clk),
        .en      (cache_en | rst),
        .test_en (scan_en),
        .gclk    (gclk_cache)
      );

      always @(posedge gclk_lbase)
        lbase <= lbase_next;

      always @(posedge gclk_len)
        len <= {len_value != 12'd0, len_value};

      always @(posedge gclk_cache)
        cache <= fill_byte;

      assign lbase_flat[entry*8 +: 8]  = lbase;
      assign len_flat[entry*13 +: 13]  = len;
      assign cache_flat[entry*8 +: 8]  = cache;
    end
  endgenerate

endmodule
