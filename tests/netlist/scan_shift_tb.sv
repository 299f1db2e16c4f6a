// Shifts a pseudo-random stream through every scan chain of the netlist and measures each chain.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;

  logic        shift_clock;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  int          cycles;
  int          period_ns;

  // Every input but the clocks, resets and scan controls is held at 0.
  plover_spw dut (
    .clk_core       (shift_clock),
    .clk_ring       (shift_clock),
    .rst_core_n     (1'b1),
    .rst_cold_n     (1'b1),
    .rst_ring_n     (1'b1),
    .col_valid      (1'b0),
    .col_ready      (),
    .col_data       (128'b0),
    .col_null       (16'b0),
    .col_tag        (5'b0),
    .col_bytes      (5'b0),
    .col_end_value  (1'b0),
    .col_end_column (1'b0),
    .col_end_batch  (1'b0),
    .axi_awid       (),
    .axi_awaddr     (),
    .axi_awlen      (),
    .axi_awsize     (),
    .axi_awburst    (),
    .axi_awlock     (),
    .axi_awcache    (),
    .axi_awprot     (),
    .axi_awvalid    (),
    .axi_awready    (1'b0),
    .axi_wdata      (),
    .axi_wstrb      (),
    .axi_wlast      (),
    .axi_wvalid     (),
    .axi_wready     (1'b0),
    .axi_bid        (4'b0),
    .axi_bresp      (2'b0),
    .axi_bvalid     (1'b0),
    .axi_bready     (),
    .ring_id        (6'b0),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_in_data   (16'b0),
    .ring_out_valid (),
    .ring_out_sop   (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  logic pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  // PATTERN
  // A 16-bit Fibonacci LFSR with a seed of its own for each chain.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      if (state == 0) state = 16'h0001;
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  end

  // SHIFT
  // The pattern bit changes on the falling edge, and the output is sampled just before it.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1400;
    if (!$value$plusargs("period_ns=%d", period_ns)) period_ns = 10;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR cycles %0d above %0d", cycles, MAX_CYCLES);
      $finish;
    end
    shift_clock = 0;
    scan_in = 'x;
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #(period_ns / 2.0) shift_clock = 1;
      #(period_ns / 2.0) shift_clock = 0;
    end
    measure();
    $finish;
  end

  // MEASURE
  // A chain of length L with inversion p shows pattern[t - L] ^ p at sample t, for every t >= L.
  // The first delay at which all later samples agree is the chain length; at least 64 samples must agree.
  task automatic measure();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      int polarity;
      int known;
      found = -1;
      polarity = 0;
      for (int delay = 1; delay <= cycles - 64 && found < 0; delay++) begin
        for (int invert = 0; invert < 2 && found < 0; invert++) begin
          bit agree;
          agree = 1;
          for (int cycle = delay; cycle < cycles && agree; cycle++) begin
            if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert[0])) agree = 0;
          end
          if (agree) begin
            found = delay;
            polarity = invert;
          end
        end
      end
      known = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (!$isunknown(observed[chain][cycle])) known++;
      end
      if (found > 0)
        $display("SCAN chain %0d length %0d inverted %0d compared %0d known %0d", chain, found, polarity,
                 cycles - found, known);
      else
        $display("SCAN chain %0d length none known %0d", chain, known);
    end
    $display("SCAN done cycles %0d period_ns %0d", cycles, period_ns);
  endtask

endmodule
