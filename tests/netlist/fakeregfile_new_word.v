// Simulation model of the fakeregfile_128x64 macro whose read returns the word written at the same edge.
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

  // EDGES OF THIS TIME STEP
  // The two clocks rise in the same time step but in either order of zero-delay events, so
  // whichever edge comes second merges the write into the read's word. The merge leaves a word
  // unchanged that already holds the write.
  time       read_time;
  reg        read_taken;
  reg [6:0]  read_row;
  time       write_time;
  reg        write_taken;
  reg [6:0]  write_row;
  reg [63:0] write_data;
  reg [63:0] write_mask;

  initial begin
    read_time = 0;
    read_taken = 1'b0;
    write_time = 0;
    write_taken = 1'b0;
  end

  function [63:0] merged(input [63:0] word);
    merged = (word & ~write_mask) | (write_data & write_mask);
  endfunction

  // READ
  always @(posedge rclk) begin
    read_time = $time;
    read_taken = ren_in;
    read_row = raddr_in;
    if (ren_in) begin
      if (write_taken && write_time == $time && write_row == raddr_in)
        rdata_out <= merged(mem[raddr_in]);
      else
        rdata_out <= mem[raddr_in];
    end
  end

  // WRITE
  always @(posedge wclk) begin
    write_time = $time;
    write_taken = wen_in;
    write_row = waddr_in;
    write_data = wdata_in;
    write_mask = wmask_in;
    if (wen_in) begin
      mem[waddr_in] <= merged(mem[waddr_in]);
      if (read_taken && read_time == $time && read_row == waddr_in)
        rdata_out <= merged(mem[waddr_in]);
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

  always @(posedge rclk) begin
    idle_edges = (ren_in | wen_in) ? 0 : idle_edges + 1;
    if (gate_watch && idle_edges == 1000)
      $error("%m: clock ran 1,000 edges without an access (t=%0.3f ns)", $realtime);
  end

endmodule
