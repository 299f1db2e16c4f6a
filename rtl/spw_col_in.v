// Two-entry skid buffer on the column stream.
module spw_col_in (
  input  wire         clk,
  input  wire         rst,
  input  wire         rst_early,
  input  wire         mbist_running,
  input  wire         scan_en,
  input  wire         flush_req,

  // Column port
  input  wire         col_valid,
  output wire         col_ready,
  input  wire [127:0] col_data,
  input  wire [15:0]  col_null,
  input  wire [4:0]   col_tag,
  input  wire [4:0]   col_bytes,
  input  wire         col_end_value,
  input  wire         col_end_column,
  input  wire         col_end_batch,

  // Stream to the transpose
  output wire         in_valid,
  input  wire         in_ready,
  output wire [127:0] in_data,
  output wire [15:0]  in_null,
  output wire [4:0]   in_tag,
  output wire [4:0]   in_bytes,
  output wire         in_end_value,
  output wire         in_end_column,
  output wire         in_end_batch,
  output wire         in_flush,     // a flush mark follows this beat
  output wire         flush_fwd     // a flush mark follows every beat already passed on
);

  localparam BEAT_BITS = 157;

  wire [BEAT_BITS-1:0] col_beat = {col_end_batch, col_end_column, col_end_value,
                                   col_bytes, col_tag, col_null, col_data};

  reg                  ready_q;
  reg                  a_valid;
  reg                  b_valid;
  reg                  a_flush;
  reg                  b_flush;
  reg                  flush_q;
  reg                  fwd_q;
  reg [BEAT_BITS-1:0]  a_beat;   // skid entry, filled only while B is held
  reg [BEAT_BITS-1:0]  b_beat;   // output entry

  // ENTRY CONTROL
  // Every term that involves col_valid is an AND-OR of col_valid with
  // registered state, so the port input reaches each flip-flop through one gate.
  wire b_load   = ~b_valid | in_ready;
  wire pop      = b_valid & in_ready;
  wire into_a   = ready_q & ~b_load & ~rst;
  wire into_b   = ready_q & b_load & ~rst;
  wire keep_a   = a_valid & ~b_load & ~rst;
  wire a_to_b   = a_valid & b_load & ~rst;
  wire keep_b   = b_valid & ~b_load & ~rst;

  wire a_valid_d = (col_valid & into_a) | keep_a;
  wire b_valid_d = (col_valid & into_b) | a_to_b | keep_b;
  wire ready_d   = ~((col_valid & into_a) | keep_a | rst_early | mbist_running);

  always @(posedge clk) begin
    ready_q <= ready_d;
    a_valid <= a_valid_d;
    b_valid <= b_valid_d;
  end

  // DATA ENTRIES
  // Each entry has its own gate, opened only in a cycle in which a beat enters it.
  wire a_enable = (col_valid & into_a) | rst;
  wire b_enable = (col_valid & into_b) | a_to_b | rst;
  wire a_clk;
  wire b_clk;

  spw_clock_gate u_cg_a (
    .clk     (clk),
    .en      (a_enable),
    .test_en (scan_en),
    .gclk    (a_clk)
  );

  spw_clock_gate u_cg_b (
    .clk     (clk),
    .en      (b_enable),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always @(posedge a_clk) begin
    a_beat <= col_beat;
  end

  always @(posedge b_clk) begin
    b_beat <= a_valid ? a_beat : col_beat;
  end

  // FLUSH MARKS
  // A flush sampled at edge t covers the beats taken up to edge t, which are
  // exactly the ones held during the next cycle. The mark is applied then, to
  // the newest held beat, so col_valid stays out of this logic.
  wire mark_a = keep_a & (a_flush | flush_q);
  wire mark_b = (a_to_b & (a_flush | flush_q))
              | (keep_b & (b_flush | (flush_q & ~a_valid)));

  always @(posedge clk) begin
    if (rst) begin
      flush_q <= 1'b0;
      fwd_q   <= 1'b0;
    end else begin
      flush_q <= flush_req;
      fwd_q   <= flush_q & ~a_valid & (~b_valid | pop);
    end
    a_flush <= mark_a;
    b_flush <= mark_b;
  end

  // OUTPUTS
  assign col_ready     = ready_q;
  assign in_valid      = b_valid;
  assign in_data       = b_beat[127:0];
  assign in_null       = b_beat[143:128];
  assign in_tag        = b_beat[148:144];
  assign in_bytes      = b_beat[153:149];
  assign in_end_value  = b_beat[154];
  assign in_end_column = b_beat[155];
  assign in_end_batch  = b_beat[156];
  assign in_flush      = b_flush;
  assign flush_fwd     = fwd_q;

endmodule
