// Resets the netlist from an unknown state and records which outputs stay unknown afterwards.
`timescale 1ns/1ps

module reset_x_tb;

  logic         clk_core;
  logic         clk_ring;
  logic         rst_core_n;
  logic         rst_cold_n;
  logic         rst_ring_n;
  logic         col_valid;
  logic [127:0] col_data;
  logic [15:0]  col_null;
  logic [4:0]   col_tag;
  logic [4:0]   col_bytes;
  logic         col_end_value;
  logic         col_end_column;
  logic         col_end_batch;
  logic         axi_awready;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         ring_in_valid;
  logic         ring_in_sop;
  logic [15:0]  ring_in_data;

  wire          col_ready;
  wire  [3:0]   axi_awid;
  wire  [39:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire          axi_awlock;
  wire  [3:0]   axi_awcache;
  wire  [2:0]   axi_awprot;
  wire          axi_awvalid;
  wire  [127:0] axi_wdata;
  wire  [15:0]  axi_wstrb;
  wire          axi_wlast;
  wire          axi_wvalid;
  wire          axi_bready;
  wire          ring_out_valid;
  wire          ring_out_sop;
  wire  [15:0]  ring_out_data;
  wire  [15:0]  scan_out;

  plover_spw dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_cold_n     (rst_cold_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .col_valid      (col_valid),
    .col_ready      (col_ready),
    .col_data       (col_data),
    .col_null       (col_null),
    .col_tag        (col_tag),
    .col_bytes      (col_bytes),
    .col_end_value  (col_end_value),
    .col_end_column (col_end_column),
    .col_end_batch  (col_end_batch),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awlock     (axi_awlock),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .ring_id        (6'h15),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  bit    random_inputs;
  int    seed;
  int    core_after;
  int    ring_after;
  int    check_from;
  longint core_edge;
  longint ring_edge;
  longint core_release;
  longint ring_release;

  // CLOCKS
  // The functional periods, 1.111 ns (or +period_ns, a speed grade's) and 8 ns, with the ring clock
  // offset from the core clock.
  realtime core_high;
  realtime core_low;
  real     period_ns;
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high = period_ns * 0.5;
    core_high = $ceil(core_high * 1000.0) / 1000.0;
    core_low = period_ns - core_high;
    clk_core = 0;
    forever begin
      #(core_high) clk_core = 1;
      #(core_low) clk_core = 0;
    end
  end

  initial begin
    clk_ring = 0;
    #0.37;
    forever #4.0 clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) core_edge++;
  always @(posedge clk_ring) ring_edge++;

  // INPUTS
  // All inputs are 0, or drawn anew on every falling edge of their clock.
  task automatic draw_core_inputs();
    if (random_inputs) begin
      col_valid = $urandom(); col_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      col_null = $urandom(); col_tag = $urandom(); col_bytes = $urandom_range(16, 0);
      col_end_value = $urandom(); col_end_column = $urandom(); col_end_batch = $urandom();
      axi_awready = $urandom(); axi_wready = $urandom(); axi_bid = $urandom();
      axi_bresp = $urandom(); axi_bvalid = $urandom();
    end else begin
      {col_valid, col_data, col_null, col_tag, col_bytes, col_end_value, col_end_column, col_end_batch} = '0;
      {axi_awready, axi_wready, axi_bid, axi_bresp, axi_bvalid} = '0;
    end
  endtask

  task automatic draw_ring_inputs();
    if (random_inputs) begin
      ring_in_valid = $urandom(); ring_in_sop = $urandom(); ring_in_data = $urandom();
    end else begin
      {ring_in_valid, ring_in_sop, ring_in_data} = '0;
    end
  endtask

  always @(negedge clk_core) draw_core_inputs();
  always @(negedge clk_ring) draw_ring_inputs();

  // OBSERVATION
  // An output counts as unknown in a cycle when it is X or Z at the falling edge of its clock.
  localparam int CORE_OUTPUTS = 4;
  localparam int RING_OUTPUTS = 2;
  string core_names [CORE_OUTPUTS] = '{"col_ready", "axi_awvalid", "axi_wvalid", "axi_bready"};
  string ring_names [RING_OUTPUTS] = '{"ring_out_valid", "ring_out_sop"};
  int    core_unknown [CORE_OUTPUTS];
  int    ring_unknown [RING_OUTPUTS];
  longint core_last_unknown [CORE_OUTPUTS];
  longint ring_last_unknown [RING_OUTPUTS];
  int    core_checked;
  int    ring_checked;
  int    address_unknown;
  int    address_valid;
  int    write_unknown;
  int    write_valid;

  always @(negedge clk_core) begin
    logic [CORE_OUTPUTS-1:0] value;
    value = {axi_bready, axi_wvalid, axi_awvalid, col_ready};
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if ($isunknown(value[index])) begin
        core_last_unknown[index] = core_edge;
        if (core_release >= 0 && core_edge >= core_release + check_from) core_unknown[index]++;
      end
    end
    if (core_release >= 0 && core_edge >= core_release + check_from) begin
      core_checked++;
      if (axi_awvalid === 1'b1 && $isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awlock,
                                               axi_awcache, axi_awprot}))
        address_unknown++;
      if (axi_wvalid === 1'b1 && $isunknown({axi_wlast, axi_wstrb})) write_unknown++;
      if (axi_awvalid === 1'b1) address_valid++;
      if (axi_wvalid === 1'b1) write_valid++;
    end
  end

  always @(negedge clk_ring) begin
    logic [RING_OUTPUTS-1:0] value;
    value = {ring_out_sop, ring_out_valid};
    for (int index = 0; index < RING_OUTPUTS; index++) begin
      if ($isunknown(value[index])) begin
        ring_last_unknown[index] = ring_edge;
        if (ring_release >= 0 && ring_edge >= ring_release + check_from) ring_unknown[index]++;
      end
    end
    if (ring_release >= 0 && ring_edge >= ring_release + check_from) ring_checked++;
  end

  // RESET AND RUN
  // Every reset is held low for 20 ring cycles (144 core cycles) with both clocks running.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_inputs = $test$plusargs("random");
    if (!$value$plusargs("core_cycles=%d", core_after)) core_after = 3000;
    if (!$value$plusargs("ring_cycles=%d", ring_after)) ring_after = 400;
    if (!$value$plusargs("check_from=%d", check_from)) check_from = 3;
    void'($urandom(seed));
    core_edge = 0;
    ring_edge = 0;
    core_release = -1;
    ring_release = -1;
    for (int index = 0; index < CORE_OUTPUTS; index++) core_last_unknown[index] = -1;
    for (int index = 0; index < RING_OUTPUTS; index++) ring_last_unknown[index] = -1;
    rst_core_n = 0;
    rst_cold_n = 0;
    rst_ring_n = 0;
    draw_core_inputs();
    draw_ring_inputs();
    repeat (20) @(negedge clk_ring);
    @(negedge clk_core);
    rst_core_n = 1;
    rst_cold_n = 1;
    core_release = core_edge + 1;
    @(negedge clk_ring);
    rst_ring_n = 1;
    ring_release = ring_edge + 1;
    fork
      repeat (core_after) @(negedge clk_core);
      repeat (ring_after) @(negedge clk_ring);
    join
    for (int index = 0; index < CORE_OUTPUTS; index++)
      $display("XCHECK %s clk_core unknown %0d of %0d last_unknown_edge %0d release_edge %0d", core_names[index],
               core_unknown[index], core_checked, core_last_unknown[index], core_release);
    for (int index = 0; index < RING_OUTPUTS; index++)
      $display("XCHECK %s clk_ring unknown %0d of %0d last_unknown_edge %0d release_edge %0d", ring_names[index],
               ring_unknown[index], ring_checked, ring_last_unknown[index], ring_release);
    $display("XDATA aw unknown %0d of %0d valid", address_unknown, address_valid);
    $display("XDATA w unknown %0d of %0d valid", write_unknown, write_valid);
    $display("XCHECK done inputs %s seed %0d check_from %0d", random_inputs ? "random" : "zero", seed, check_from);
    $finish;
  end

endmodule
