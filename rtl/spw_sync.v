// Two-stage synchronizer for levels that cross into clk.
module spw_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] meta_q;  // first stage, kept off the scan chains
  reg [WIDTH-1:0] sync_q;

  always @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
