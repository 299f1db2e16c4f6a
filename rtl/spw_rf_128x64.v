// 128x64 register-file wrapper with its own clock gate and MBIST port.
module spw_rf_128x64 (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        ren,
  input  wire [6:0]  raddr,
  output wire [63:0] rdata,
  input  wire        wen,
  input  wire [6:0]  waddr,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask,

  input  wire        mb_sel,
  input  wire        mb_ce,
  input  wire        mb_we,
  input  wire [7:0]  mb_addr,
  input  wire        mb_wbit,
  input  wire        mb_cmp,
  input  wire        mb_ebit,
  output wire        mb_fail
);

  // MBIST MULTIPLEXER
  wire        mb_hit    = mb_ce & ~mb_addr[7];  // upper half of the MBIST range does not exist here
  wire        mem_ren   = mb_sel ? (mb_hit & ~mb_we) : ren;
  wire        mem_wen   = mb_sel ? (mb_hit & mb_we) : wen;
  wire [6:0]  mem_raddr = mb_sel ? mb_addr[6:0] : raddr;
  wire [6:0]  mem_waddr = mb_sel ? mb_addr[6:0] : waddr;
  wire [63:0] mem_wdata = mb_sel ? {64{mb_wbit}} : wdata;
  wire [63:0] mem_wmask = mb_sel ? {64{1'b1}} : wmask;

  // CLOCK GATE
  wire gclk;

  spw_clock_gate u_cg (
    .clk     (clk),
    .en      (mem_ren | mem_wen | mb_sel | rst),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // MACRO
  fakeregfile_128x64 u_mem (
    .rclk      (gclk),
    .ren_in    (mem_ren),
    .raddr_in  (mem_raddr),
    .rdata_out (rdata),
    .wclk      (gclk),
    .wen_in    (mem_wen),
    .waddr_in  (mem_waddr),
    .wdata_in  (mem_wdata),
    .wmask_in  (mem_wmask)
  );

  // READ COMPARE
  // A read above address 127 is never issued, so its compare cycle is skipped.
  reg read_q;
  reg fail_q;

  always @(posedge gclk) begin
    if (rst) begin
      read_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      read_q <= mem_ren;
      fail_q <= mb_sel & mb_cmp & read_q & (rdata != {64{mb_ebit}});
    end
  end

  assign mb_fail = fail_q;

endmodule
