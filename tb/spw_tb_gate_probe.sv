module spw_tb_gate_probe (
  input wire clk,
  input wire enable
);

  bit reported = 0;

  always @(posedge clk) begin
    if (plover_spw_tb.gates_must_close) begin
      plover_spw_tb.gates_probed_edges++;
      if (enable) begin
        plover_spw_tb.gates_open_edges++;
        if (!reported) $display("clock gate %m: enable high in the idle window (t=%0.3f ns)", $realtime);
        reported = 1;
      end
    end
  end

endmodule

// IDLE GATE PROBE
// This file belongs to the gate-probe bench alone. It binds to the kit's clock-gate cell, which the
// RTL instantiates in every unit, bank and memory gate, and so reaches inside the design, which
// the main bench never does.
bind ICGx1_ASAP7_75t_R spw_tb_gate_probe u_gate_probe (
  .clk    (CLK),
  .enable (ENA | SE)
);
