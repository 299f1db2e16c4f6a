// Simulation model of the fakeregfile_128x64 macro.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // A read in the cycle of a write to the same address returns the old word.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // CLOCK GATE WATCH
  // The wrapper's gate opens only for an access, MBIST or reset, so with +gate_watch a clock that
  // runs for 1,000 edges in a row without an access is reported as a gate left open.
  reg     gate_watch;
  integer idle_edges;

  initial begin
    gate_watch = $test$plusargs("gate_watch");
    idle_edges = 0;
  end

  always @(posedge rclk) begin
    idle_edges = (ren_in | wen_in) ? 0 : idle_edges + 1;
    if (gate_watch && idle_edges == 1000)
      $error("%m: clock ran 1,000 edges without an access (t=%0.3f ns)", $realtime);
  end

endmodule
