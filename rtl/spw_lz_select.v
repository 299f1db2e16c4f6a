// Match select: picks the longest unmasked candidate of a group and forms its decision.
module spw_lz_select #(
  parameter COMPARE_BYTES = 8
) (
  input  wire [19:0] head_len,     // 5 bits a lane, 0 when there is no candidate
  input  wire [47:0] head_off,     // 12 bits a lane
  input  wire [19:0] chain_len,
  input  wire [47:0] chain_off,
  input  wire [3:0]  skip,         // bytes at the group start covered by earlier matches
  input  wire [31:0] group_bytes,
  output wire        found,
  output reg  [1:0]  lane,
  output reg  [4:0]  length,
  output reg  [11:0] offset,
  output wire        extend,
  output wire [2:0]  lit_count,
  output wire [31:0] lit_data,
  output wire [3:0]  skip_next
);

  localparam CB = COMPARE_BYTES;

  // CANDIDATES
  // Order is lane 0 head, lane 0 chain, lane 1 head and so on, which gives the tie rule.
  wire [4:0]  cand_len [0:7];
  wire [11:0] cand_off [0:7];
  wire [7:0]  usable;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_cand
      assign cand_len[2*i]     = head_len[5*i +: 5];
      assign cand_len[2*i + 1] = chain_len[5*i +: 5];
      assign cand_off[2*i]     = head_off[12*i +: 12];
      assign cand_off[2*i + 1] = chain_off[12*i +: 12];
      assign usable[2*i]       = (head_len[5*i +: 5] >= 5'd4) && (skip <= i);
      assign usable[2*i + 1]   = (chain_len[5*i +: 5] >= 5'd4) && (skip <= i);
    end
  endgenerate

  // WINNER
  reg [7:0] win;
  integer k;
  integer j;

  always @* begin
    for (k = 0; k < 8; k = k + 1) begin
      win[k] = usable[k];
      for (j = 0; j < 8; j = j + 1) begin
        if (j < k && usable[j] && !(cand_len[k] > cand_len[j]))
          win[k] = 1'b0;
        if (j > k && usable[j] && !(cand_len[k] >= cand_len[j]))
          win[k] = 1'b0;
      end
    end
  end

  always @* begin
    lane   = 2'd0;
    length = 5'd0;
    offset = 12'd0;
    for (k = 0; k < 8; k = k + 1) begin
      lane   = lane   | ({2{win[k]}} & k[2:1]);
      length = length | ({5{win[k]}} & cand_len[k]);
      offset = offset | ({12{win[k]}} & cand_off[k]);
    end
  end

  assign found  = |win;
  assign extend = found && (length == CB[4:0]);

  // LITERALS
  wire [2:0] first_lit = (skip > 4'd4) ? 3'd4 : skip[2:0];
  wire [2:0] lit_end   = found ? {1'b0, lane} : 3'd4;

  assign lit_count = lit_end - first_lit;
  assign lit_data  = group_bytes >> {first_lit, 3'b000};

  // NEXT GROUP MASK
  wire [3:0] match_end = {2'b00, lane} + length[3:0] - 4'd4;

  assign skip_next = found ? match_end :
                     (skip > 4'd4) ? skip - 4'd4 : 4'd0;

endmodule
