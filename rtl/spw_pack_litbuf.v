// Literal buffer of the packer, five rows of sixteen bytes with a gate per byte.
module spw_pack_litbuf (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // Write port, four bytes from wr_ptr on
  input  wire         wr_en,
  input  wire [6:0]   wr_ptr,      // row in 6:4 (0 to 4), column in 3:0
  input  wire [31:0]  wr_data,

  // Read window of sixteen literals from rd_ptr on
  input  wire [6:0]   rd_ptr,
  output reg  [127:0] rd_window    // byte c holds the literal stored in column c
);

  localparam BYTES = 80;

  // WRITE POSITION
  reg [4:0]       write_row_hot;
  reg [15:0]      write_column_hot;
  reg [BYTES-1:0] start_hot;
  reg [BYTES-1:0] write_hot;
  integer i;

  always @* begin
    for (i = 0; i < 5; i = i + 1) begin
      write_row_hot[i] = (wr_ptr[6:4] == i[2:0]);
    end
    for (i = 0; i < 16; i = i + 1) begin
      write_column_hot[i] = (wr_ptr[3:0] == i[3:0]);
    end
    for (i = 0; i < BYTES; i = i + 1) begin
      start_hot[i] = write_row_hot[i / 16] & write_column_hot[i % 16];
    end
  end

  always @* begin
    for (i = 0; i < BYTES; i = i + 1) begin
      write_hot[i] = start_hot[i] | start_hot[(i + BYTES - 1) % BYTES] | start_hot[(i + BYTES - 2) % BYTES] | start_hot[(i + BYTES - 3) % BYTES];
    end
  end

  // Column c takes literal (c - wr_ptr) mod 4, so one rotation serves every row
  reg [31:0] lane_data;
  reg [1:0]  source;
  integer lane;

  always @* begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      source = lane[1:0] - wr_ptr[1:0];
      lane_data[lane*8 +: 8] = wr_data[source*8 +: 8];
    end
  end

  // STORAGE
  wire [BYTES*8-1:0] store;

  genvar b;
  generate
    for (b = 0; b < BYTES; b = b + 1) begin : g_byte
      wire       gclk;
      reg  [7:0] byte_q;

      spw_clock_gate u_cg (
        .clk     (clk),
        .en      ((wr_en & write_hot[b]) | rst),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        byte_q <= lane_data[(b % 4)*8 +: 8];
      end

      assign store[b*8 +: 8] = byte_q;
    end
  endgenerate

  // READ WINDOW
  // Columns at or above the read column come from its row, the rest from the next row.
  reg [4:0] row_hot;
  reg [4:0] next_row_hot;
  reg [4:0] column_rows;
  integer row;
  integer column;

  always @* begin
    for (row = 0; row < 5; row = row + 1) begin
      row_hot[row] = (rd_ptr[6:4] == row[2:0]);
    end
    next_row_hot = {row_hot[3:0], row_hot[4]};
  end

  always @* begin
    rd_window = 128'd0;
    column_rows = 5'd0;
    for (column = 0; column < 16; column = column + 1) begin
      column_rows = (column[3:0] >= rd_ptr[3:0]) ? row_hot : next_row_hot;
      for (row = 0; row < 5; row = row + 1) begin
        rd_window[column*8 +: 8] = rd_window[column*8 +: 8] | ({8{column_rows[row]}} & store[(row*16 + column)*8 +: 8]);
      end
    end
  end

endmodule
