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

  wire pin_active;
  wire function_mode;

  always @(posedge clk) begin
    stage1_q <= ~rst_n_pin;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  // SCAN BYPASS
  // Scan mode hands the pin straight to the logic so that the tester controls reset. The
  // bypass is built from kit cells so that synthesis cannot fold the pin into the logic
  // behind it, where case analysis on scan_mode would no longer cut its path.
  INVx1_ASAP7_75t_R u_pin_inv (
    .A (rst_n_pin),
    .Y (pin_active)
  );

  INVx1_ASAP7_75t_R u_mode_inv (
    .A (scan_mode),
    .Y (function_mode)
  );

  AO22x1_ASAP7_75t_R u_early_mux (
    .A1 (scan_mode),
    .A2 (pin_active),
    .B1 (function_mode),
    .B2 (stage2_q),
    .Y  (rst_early)
  );

  AO22x1_ASAP7_75t_R u_rst_mux (
    .A1 (scan_mode),
    .A2 (pin_active),
    .B1 (function_mode),
    .B2 (stage3_q),
    .Y  (rst)
  );

endmodule
