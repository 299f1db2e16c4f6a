// 256x128 single-port SRAM wrapper with its own clock gate and MBIST port.
module spw_sram_256x128 (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata,

  input  wire         mb_sel,
  input  wire         mb_ce,
  input  wire         mb_we,
  input  wire [7:0]   mb_addr,
  input  wire         mb_wbit,
  input  wire         mb_cmp,
  input  wire         mb_ebit,
  output wire         mb_fail
);

  // MBIST MULTIPLEXER
  wire         mem_ce    = mb_sel ? mb_ce : ce;
  wire         mem_we    = mb_sel ? mb_we : we;
  wire [7:0]   mem_addr  = mb_sel ? mb_addr : addr;
  wire [127:0] mem_wdata = mb_sel ? {128{mb_wbit}} : wdata;

  // CLOCK GATE
  wire gclk;

  spw_clock_gate u_cg (
    .clk     (clk),
    .en      (mem_ce | mb_sel | rst),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // MACRO
  fakeram_256x128 u_mem (
    .clk     (gclk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (mem_wdata),
    .rd_out  (rdata)
  );

  // READ COMPARE
  reg fail_q;

  always @(posedge gclk) begin
    if (rst)
      fail_q <= 1'b0;
    else
      fail_q <= mb_sel & mb_cmp & (rdata != {128{mb_ebit}});
  end

  assign mb_fail = fail_q;

endmodule
