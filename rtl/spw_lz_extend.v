// Match extension: continues a full-length match a step of COMPARE_BYTES bytes a cycle.
module spw_lz_extend #(
  parameter COMPARE_BYTES = 8
) (
  input  wire         clk,
  input  wire         rst,

  input  wire         start,
  input  wire [11:0]  start_pos,
  input  wire [11:0]  start_off,

  input  wire [12:0]  pg_commit,
  input  wire         pg_final,
  input  wire [12:0]  pg_len,
  input  wire         pb_busy,

  output wire         read,
  output wire [7:0]   read_word_a,   // copies 0 and 1 read this word and the next
  output wire [7:0]   read_word_b,   // copies 2 and 3 likewise
  input  wire [127:0] data0,
  input  wire [127:0] data1,
  input  wire [127:0] data2,
  input  wire [127:0] data3,

  output wire         active,
  output reg          done,
  output reg  [8:0]   length,
  output wire [12:0]  match_end
);

  localparam CB = COMPARE_BYTES;

  reg        running;
  reg [11:0] pos;
  reg [11:0] off;
  reg [12:0] issue_at;        // next position to fetch on the current side
  reg        fetch_valid;     // read issued last cycle
  reg [12:0] fetch_at;
  reg        step_valid;      // its data now sits in the capture registers
  reg [12:0] step_at;

  // ISSUE
  wire [13:0] issue_need = {1'b0, issue_at} + CB[13:0];
  wire        back_borrow = issue_at[3:0] < off[3:0];
  wire        bytes_ready = pg_final || ({1'b0, pg_commit} >= issue_need);

  assign read        = running && !pb_busy && bytes_ready;
  assign read_word_a = issue_at[11:4];
  assign read_word_b = issue_at[11:4] - off[11:4] - {7'd0, back_borrow};

  // STEP COMPARE
  wire [3:0]   step_back = step_at[3:0] - off[3:0];
  wire [255:0] pair      = {data1, data0};
  wire [8*CB-1:0] ahead  = pair[{1'b0, step_at[3:0], 3'b000} +: 8*CB];
  wire [13:0]  page_left = {1'b0, pg_len} - {1'b0, step_at};
  wire [8:0]   len_left  = 9'd273 - length;

  reg [4:0] step_limit;

  always @* begin
    step_limit = CB[4:0];
    if (pg_final && page_left[13])
      step_limit = 5'd0;
    else if (pg_final && page_left < CB[13:0])
      step_limit = page_left[4:0];
    if (len_left < {4'd0, step_limit})
      step_limit = len_left[4:0];
  end

  wire [4:0] step_len;

  spw_lz_compare #(
    .COMPARE_BYTES (CB),
    .WORD_BYTES    (32)
  ) u_compare (
    .word    ({data3, data2}),
    .shift   (step_back),
    .current (ahead),
    .limit   (step_limit),
    .length  (step_len)
  );

  wire step_stop = step_valid && (step_len != CB[4:0]);

  // STATE
  always @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      fetch_valid <= 1'b0;
      step_valid  <= 1'b0;
      done        <= 1'b0;
    end else if (start) begin
      running     <= 1'b1;
      pos         <= start_pos;
      off         <= start_off;
      issue_at    <= {1'b0, start_pos} + CB[12:0];
      length      <= CB[8:0];
      fetch_valid <= 1'b0;
      step_valid  <= 1'b0;
      done        <= 1'b0;
    end else begin
      done        <= step_stop && running;
      fetch_valid <= read;
      fetch_at    <= issue_at;
      step_valid  <= fetch_valid && !step_stop;
      step_at     <= fetch_at;
      if (read)
        issue_at <= issue_at + CB[12:0];
      if (step_valid && running)
        length <= length + {4'd0, step_len};
      if (step_stop)
        running <= 1'b0;
    end
  end

  assign active    = running || done;
  assign match_end = {1'b0, pos} + {4'd0, length};

endmodule
