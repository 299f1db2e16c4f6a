// Queue of closed sequences between the packer's intake and its emitter.
module spw_pack_seqq #(
  parameter WIDTH = 46
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             scan_en,

  input  wire             push,
  input  wire [WIDTH-1:0] push_data,

  input  wire             pop,
  output wire [WIDTH-1:0] head,
  output wire [3:0]       count
);

  localparam DEPTH = 8;

  reg  [2:0] write_ptr;
  reg  [2:0] read_ptr;
  reg  [3:0] count_q;

  // POINTERS
  always @(posedge clk) begin
    if (rst) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
      count_q   <= 4'd0;
    end else begin
      write_ptr <= write_ptr + {2'b00, push};
      read_ptr  <= read_ptr + {2'b00, pop};
      count_q   <= count_q + {3'b000, push} - {3'b000, pop};
    end
  end

  // ENTRIES
  wire [DEPTH*WIDTH-1:0] entries;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire             gclk;
      reg  [WIDTH-1:0] entry_q;

      spw_clock_gate u_cg (
        .clk     (clk),
        .en      ((push & (write_ptr == e)) | rst),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        entry_q <= push_data;
      end

      assign entries[e*WIDTH +: WIDTH] = entry_q;
    end
  endgenerate

  assign head  = entries[read_ptr*WIDTH +: WIDTH];
  assign count = count_q;

endmodule
