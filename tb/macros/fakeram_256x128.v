// Simulation model of the fakeram_256x128 macro.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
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

  always @(posedge clk) begin
    idle_edges = (ce_in) ? 0 : idle_edges + 1;
    if (gate_watch && idle_edges == 1000)
      $error("%m: clock ran 1,000 edges without an access (t=%0.3f ns)", $realtime);
  end

endmodule
