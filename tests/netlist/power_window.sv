// Ends a testbench run at the close of the window whose activity is recorded.
`timescale 1ns/1ps

module power_window;

  real stop_ns;

  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("WINDOW stop_ns %0.3f", $realtime);
      $finish;
    end else begin
      $display("WINDOW no stop_ns given");
    end
  end

endmodule
