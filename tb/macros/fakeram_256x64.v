// Simulation model of the fakeram_256x64 macro.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // PLANTED FAULT
  // For the bench's MBIST run: with +mem_fault=NAME, the instance whose
  // hierarchical name contains NAME reads bit 37 of word 77 as 1 from
  // +mem_fault_from_ns=T on. Without the plusarg the model is exact.
  reg  fault_on;
  real fault_from_ns;

  initial begin : plant
    string name;
    string path;
    fault_on = 1'b0;
    fault_from_ns = 0.0;
    if ($value$plusargs("mem_fault=%s", name)) begin
      path = $sformatf("%m");
      for (int i = 0; i + name.len() <= path.len(); i++)
        if (path.substr(i, i + name.len() - 1) == name) fault_on = 1'b1;
      void'($value$plusargs("mem_fault_from_ns=%f", fault_from_ns));
      if (fault_on) $display("fakeram_256x64 %m: bit 37 of word 77 reads 1 from %0.3f ns", fault_from_ns);
    end
  end

  wire fault_now = fault_on && ($realtime >= fault_from_ns) && (addr_in == 8'd77);

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= fault_now ? (mem[addr_in] | (64'd1 << 37)) : mem[addr_in];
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
