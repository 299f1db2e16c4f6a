// Packer emitter: lays closed sequences into 16-byte stream beats.
module spw_pack_emit (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // Head of the sequence queue
  input  wire         head_valid,
  input  wire [45:0]  head,
  output wire         pop,

  // Literal buffer read
  output wire [6:0]   lit_rd_ptr,
  input  wire [127:0] lit_window,
  output wire [4:0]   lit_read,

  // Stream to the AXI master
  output wire         st_valid,
  input  wire         st_ready,
  output reg  [127:0] st_data,
  output reg  [4:0]   st_bytes,
  output reg          st_last,
  output wire         last_beat_done,

  output wire         holding,
  output wire         moving      // a command is planned or issued in this cycle
);

  // POINTER ARITHMETIC
  function [6:0] ptr_add;
    input [6:0] ptr;
    input [4:0] step;
    reg   [4:0] column_sum;
    reg   [2:0] row_sum;
    begin
      column_sum = {1'b0, ptr[3:0]} + step;
      row_sum = ptr[6:4] + {2'b00, column_sum[4]};
      ptr_add = {(row_sum == 3'd5) ? 3'd0 : row_sum, column_sum[3:0]};
    end
  endfunction

  function [15:0] lanes_from;
    input [3:0] first_lane;
    integer lane;
    begin
      for (lane = 0; lane < 16; lane = lane + 1) begin
        lanes_from[lane] = (lane[3:0] >= first_lane);
      end
    end
  endfunction

  // HEAD FIELDS
  // An entry flagged at the top holds a full run of 64 literals ahead of its
  // own sequence, starting one row of the ring above it.
  reg        block_done_q;
  wire        in_block    = head[45] & ~block_done_q;
  wire        head_last   = head[44] & ~in_block;
  wire        head_match  = head[43] & ~in_block;
  wire        head_extra  = head[42] | in_block;
  wire [8:0]  head_code   = in_block ? 9'd0 : head[41:33];
  wire [11:0] head_off    = in_block ? 12'd0 : head[32:21];
  wire [2:0]  block_row   = (head[20:18] == 3'd4) ? 3'd0 : head[20:18] + 3'd1;
  wire [6:0]  head_start  = in_block ? {block_row, head[17:14]} : head[20:14];
  wire [6:0]  head_litend = in_block ? 7'd66 : head[13:7];
  wire [6:0]  head_total  = in_block ? 7'd68 : head[6:0];
  wire        head_marker = (head_total == 7'd0);
  wire        tail_empty  = (head[6:0] == 7'd0) & ~head[44];

  // CHUNK PLANNING STATE
  reg        first_q;     // next chunk opens the head sequence
  reg        tail_q;      // head sequence sent, its last partial beat still to flush
  reg  [6:0] left_q;      // sequence bytes still to send
  reg  [6:0] body_left_q; // of those, bytes ahead of the offset
  reg  [6:0] read_ptr_q;
  reg  [3:0] fill_q;      // bytes in the beat being built
  reg        acc_full_q;  // a whole beat waits for the next sequence to show whether it is the last

  // CHUNK PLANNING
  // A chunk is at most 16 bytes and never splits the offset and match bytes,
  // so the sequence's closing bytes always sit just below the chunk's end.
  wire [6:0] left      = first_q ? head_total : left_q;
  wire [6:0] body_left = first_q ? head_litend : body_left_q;
  wire       seq_end   = (left <= 7'd16);
  wire [4:0] chunk     = seq_end ? left[4:0] : ((body_left < 7'd16) ? body_left[4:0] : 5'd16);
  wire [1:0] hdr_bytes = first_q ? {head_extra, ~head_extra} : 2'd0;
  wire [4:0] lit_span  = seq_end ? body_left[4:0] : chunk;
  wire [4:0] lits      = lit_span - {3'b000, hdr_bytes};
  wire [4:0] beat_sum  = {1'b0, fill_q} + chunk;
  wire       page_close = seq_end & head_last;
  wire       hold      = seq_end & ~head_last & (beat_sum == 5'd16);
  wire       split     = page_close & (beat_sum > 5'd16);
  wire       chunk_st  = (beat_sum[4] & ~hold) | page_close;
  wire [6:0] read_ptr  = first_q ? head_start : read_ptr_q;
  wire [3:0] rotate    = fill_q + {2'b00, hdr_bytes} - read_ptr[3:0];
  wire [15:0] write_lanes = lanes_from(fill_q) ^ lanes_from(beat_sum[3:0]) ^ {16{beat_sum[4]}};

  wire flush_cmd = head_marker | tail_q;
  wire move_cmd  = acc_full_q & ~flush_cmd & ~(seq_end & ~head_last);
  wire chunk_cmd = ~flush_cmd & ~move_cmd;

  // SEQUENCE BYTES
  wire [6:0] lit_count   = head_litend - {5'b00000, head_extra, ~head_extra};
  wire       match_extra = head_match & (head_code >= 9'd15);
  wire [7:0] token       = {head_extra ? 4'hF : lit_count[3:0], ~head_match ? 4'h0 : match_extra ? 4'hF : head_code[3:0]};
  wire [7:0] lit_extra   = {1'b0, lit_count} - 8'd15;
  wire [7:0] match_more  = head_code[7:0] - 8'd15;
  wire [7:0] off_low     = head_off[7:0];
  wire [7:0] off_high    = {4'h0, head_off[11:8]};

  // COMMAND REGISTER
  reg         cmd_valid_q;
  reg  [6:0]  cmd_read_ptr;
  reg  [3:0]  cmd_rotate;
  reg  [15:0] cmd_write_lanes;
  reg  [3:0]  cmd_fill;
  reg  [3:0]  cmd_end;
  reg         cmd_token_en;
  reg         cmd_extra_en;
  reg         cmd_close_en;
  reg         cmd_match_extra;
  reg  [7:0]  cmd_token;
  reg  [7:0]  cmd_lit_extra;
  reg  [7:0]  cmd_close1;     // byte just below the chunk end
  reg  [7:0]  cmd_close2;
  reg  [7:0]  cmd_close3;
  reg         cmd_st_load;
  reg         cmd_st_whole;   // the beat comes whole from the accumulator
  reg  [4:0]  cmd_st_bytes;
  reg         cmd_st_last;
  reg  [4:0]  cmd_lits;

  wire st_free  = ~st_valid | st_ready;
  wire emit_go  = cmd_valid_q & (~cmd_st_load | st_free);
  wire plan_go  = head_valid & (~cmd_valid_q | emit_go);
  wire cmd_clk;

  spw_clock_gate u_cg_cmd (
    .clk     (clk),
    .en      (plan_go | rst),
    .test_en (scan_en),
    .gclk    (cmd_clk)
  );

  always @(posedge cmd_clk) begin
    cmd_read_ptr    <= read_ptr;
    cmd_rotate      <= rotate;
    cmd_write_lanes <= chunk_cmd ? write_lanes : 16'h0000;
    cmd_fill        <= fill_q;
    cmd_end         <= beat_sum[3:0];
    cmd_token_en    <= chunk_cmd & first_q;
    cmd_extra_en    <= chunk_cmd & first_q & head_extra;
    cmd_close_en    <= chunk_cmd & seq_end;
    cmd_match_extra <= match_extra;
    cmd_token       <= token;
    cmd_lit_extra   <= lit_extra;
    cmd_close1      <= match_extra ? match_more : off_high;
    cmd_close2      <= match_extra ? off_high : off_low;
    cmd_close3      <= off_low;
    cmd_st_load     <= flush_cmd | acc_full_q | (chunk_cmd & chunk_st);
    cmd_st_whole    <= acc_full_q;
    cmd_st_bytes    <= acc_full_q ? 5'd16 : flush_cmd ? {1'b0, fill_q} : (page_close & ~beat_sum[4]) ? beat_sum : 5'd16;
    cmd_st_last     <= flush_cmd | (chunk_cmd & page_close & (beat_sum <= 5'd16));
    cmd_lits        <= chunk_cmd ? lits : 5'd0;
  end

  // PLANNING STATE UPDATE
  wire chunk_pop = chunk_cmd & seq_end & ~split;

  always @(posedge clk) begin
    if (rst) begin
      cmd_valid_q  <= 1'b0;
      block_done_q <= 1'b0;
      first_q      <= 1'b1;
      tail_q       <= 1'b0;
      left_q       <= 7'd0;
      body_left_q  <= 7'd0;
      read_ptr_q   <= 7'd0;
      fill_q       <= 4'd0;
      acc_full_q   <= 1'b0;
    end else begin
      cmd_valid_q <= plan_go | (cmd_valid_q & ~emit_go);
      if (plan_go & (flush_cmd | chunk_pop)) begin
        block_done_q <= in_block & ~tail_empty;
      end
      if (plan_go & flush_cmd) begin
        first_q    <= 1'b1;
        tail_q     <= 1'b0;
        fill_q     <= 4'd0;
        acc_full_q <= 1'b0;
      end else if (plan_go & move_cmd) begin
        acc_full_q <= 1'b0;
      end else if (plan_go) begin
        first_q     <= chunk_pop;
        tail_q      <= split;
        left_q      <= left - {2'b00, chunk};
        body_left_q <= body_left - {2'b00, chunk};
        read_ptr_q  <= ptr_add(read_ptr, lits);
        fill_q      <= (page_close & ~split) ? 4'd0 : beat_sum[3:0];
        acc_full_q  <= hold;
      end
    end
  end

  // An empty sequence behind a full run leaves the queue with the run.
  assign pop = plan_go & (flush_cmd | chunk_pop) & (~in_block | tail_empty);

  // LANE SELECTION
  reg  [127:0] lane_data;
  reg  [15:0]  fill_hot;
  reg  [15:0]  end_hot;
  wire [15:0]  below_fill = ~lanes_from(cmd_fill);
  integer lane;

  // Literal rotation by whole bytes, one stage per bit of the amount
  wire [127:0] rotate_by1 = cmd_rotate[0] ? {lit_window[119:0], lit_window[127:120]} : lit_window;
  wire [127:0] rotate_by2 = cmd_rotate[1] ? {rotate_by1[111:0], rotate_by1[127:112]} : rotate_by1;
  wire [127:0] rotate_by4 = cmd_rotate[2] ? {rotate_by2[95:0], rotate_by2[127:96]} : rotate_by2;
  wire [127:0] lit_lanes  = cmd_rotate[3] ? {rotate_by4[63:0], rotate_by4[127:64]} : rotate_by4;

  always @* begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      fill_hot[lane] = (cmd_fill == lane[3:0]);
      end_hot[lane] = (cmd_end == lane[3:0]);
    end
  end

  always @* begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      if (cmd_token_en & fill_hot[lane]) begin
        lane_data[lane*8 +: 8] = cmd_token;
      end else if (cmd_extra_en & fill_hot[(lane + 15) % 16]) begin
        lane_data[lane*8 +: 8] = cmd_lit_extra;
      end else if (cmd_close_en & end_hot[(lane + 1) % 16]) begin
        lane_data[lane*8 +: 8] = cmd_close1;
      end else if (cmd_close_en & end_hot[(lane + 2) % 16]) begin
        lane_data[lane*8 +: 8] = cmd_close2;
      end else if (cmd_close_en & cmd_match_extra & end_hot[(lane + 3) % 16]) begin
        lane_data[lane*8 +: 8] = cmd_close3;
      end else begin
        lane_data[lane*8 +: 8] = lit_lanes[lane*8 +: 8];
      end
    end
  end

  // ACCUMULATOR
  wire [127:0] acc;

  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_acc
      wire      gclk;
      reg [7:0] acc_q;

      spw_clock_gate u_cg (
        .clk     (clk),
        .en      ((emit_go & cmd_write_lanes[g]) | rst),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        acc_q <= lane_data[g*8 +: 8];
      end

      assign acc[g*8 +: 8] = acc_q;
    end
  endgenerate

  // STREAM BEAT
  reg  [127:0] beat;
  reg          st_valid_q;
  wire         st_clk;
  wire         st_load = emit_go & cmd_st_load;

  always @* begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      beat[lane*8 +: 8] = (cmd_st_whole | below_fill[lane]) ? acc[lane*8 +: 8] : lane_data[lane*8 +: 8];
    end
  end

  spw_clock_gate u_cg_st (
    .clk     (clk),
    .en      (st_load | rst),
    .test_en (scan_en),
    .gclk    (st_clk)
  );

  always @(posedge st_clk) begin
    st_data  <= beat;
    st_bytes <= cmd_st_bytes;
    st_last  <= cmd_st_last;
  end

  always @(posedge clk) begin
    if (rst) begin
      st_valid_q <= 1'b0;
    end else begin
      st_valid_q <= st_load | (st_valid_q & ~st_ready);
    end
  end

  assign st_valid       = st_valid_q;
  assign last_beat_done = st_valid_q & st_ready & st_last;
  assign lit_rd_ptr     = cmd_read_ptr;
  assign lit_read       = emit_go ? cmd_lits : 5'd0;
  assign holding        = cmd_valid_q | (fill_q != 4'd0) | acc_full_q | tail_q | st_valid_q;
  assign moving         = plan_go | emit_go;

endmodule
