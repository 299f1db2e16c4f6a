// Three-stage reset synchronizer, both edges synchronized.
module spw_reset_sync (
  input  wire clk,
  input  wire rst_n_pin,
  input  wire scan_mode,
  output wire rst_early,
  output wire rst
);

  reg stage1_q;
  reg stage2_q;
  reg stage3_q;

  always @(posedge clk) begin
    stage1_q <= ~rst_n_pin;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  // Scan mode hands the pin straight to the logic so that the tester controls reset.
  assign rst_early = scan_mode ? ~rst_n_pin : stage2_q;
  assign rst       = scan_mode ? ~rst_n_pin : stage3_q;

endmodule
