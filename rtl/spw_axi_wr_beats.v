// Beat buffer of the AXI master, eight stream beats with a gate per entry.
module spw_axi_wr_beats (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         wr_en,
  input  wire [2:0]   wr_index,
  input  wire [127:0] wr_data,
  input  wire         wr_last,
  input  wire [3:0]   wr_bytes,   // 0 stands for 16

  input  wire [2:0]   rd_index,
  output wire [127:0] rd_data,
  output wire         rd_last,
  output wire [3:0]   rd_bytes
);

  localparam DEPTH = 8;
  localparam WIDTH = 133;

  wire [DEPTH*WIDTH-1:0] entries;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire             gclk;
      reg  [WIDTH-1:0] entry_q;

      spw_clock_gate u_cg (
        .clk     (clk),
        .en      ((wr_en & (wr_index == e)) | rst),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        entry_q <= {wr_bytes, wr_last, wr_data};
      end

      assign entries[e*WIDTH +: WIDTH] = entry_q;
    end
  endgenerate

  assign rd_data  = entries[rd_index*WIDTH +: 128];
  assign rd_last  = entries[rd_index*WIDTH + 128];
  assign rd_bytes = entries[rd_index*WIDTH + 129 +: 4];

endmodule
