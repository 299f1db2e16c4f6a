`timescale 1ns/1ps

module spw_tb_axi_monitor (
  input logic         clk,
  input logic         rst_core_n,
  input logic         rst_cold_n,
  input logic [3:0]   awid,
  input logic [39:0]  awaddr,
  input logic [7:0]   awlen,
  input logic [2:0]   awsize,
  input logic [1:0]   awburst,
  input logic         awlock,
  input logic [3:0]   awcache,
  input logic [2:0]   awprot,
  input logic         awvalid,
  input logic         awready,
  input logic [127:0] wdata,
  input logic [15:0]  wstrb,
  input logic         wlast,
  input logic         wvalid,
  input logic         wready,
  input logic         bvalid,
  input logic         bready,
  input logic         col_ready
);

  typedef struct {
    longint unsigned addr;
    int              left;
  } flight_t;

  // SETTINGS
  bit enabled;            // set once the power-up reset has acted
  bit writer_may_start;   // set by the host just before it writes ENABLE
  int drain_t;            // slowest handshake the fabric promises during a drain
  bit expect_ready_r3;
  int reset_edges;        // edges from A or R to the logic's reset: 3, or 1 with scan_mode

  // STATE
  longint  edge_count;
  longint  core_a;
  longint  core_r;
  longint  cold_a;
  longint  cold_r;
  bit      core_low;
  bit      cold_low;
  flight_t flights [$];
  bit      prev_awvalid;
  bit      prev_awready;
  bit      prev_wvalid;
  bit      prev_wready;
  logic [39:0]  prev_awaddr;
  logic [7:0]   prev_awlen;
  logic [127:0] prev_wdata;
  logic [15:0]  prev_wstrb;
  logic         prev_wlast;
  int      aw_handshakes;
  int      w_handshakes;
  int      failures;

  initial begin
    enabled = 0;
    writer_may_start = 0;
    drain_t = 0;
    expect_ready_r3 = 1;
    reset_edges = 3;
    edge_count = 0;
    core_a = -100;
    core_r = -100;
    cold_a = -100;
    cold_r = -100;
    core_low = 0;
    cold_low = 0;
    prev_awvalid = 0;
    prev_awready = 0;
    prev_wvalid = 0;
    prev_wready = 0;
    prev_awaddr = 0;
    prev_awlen = 0;
    prev_wdata = 0;
    prev_wstrb = 0;
    prev_wlast = 0;
    aw_handshakes = 0;
    w_handshakes = 0;
    failures = 0;
  end

  function automatic void fail(string msg);
    failures++;
    $display("BENCH FAIL axi monitor: %s (edge %0d, t=%0.3f ns)", msg, edge_count, $realtime);
  endfunction

  function automatic bit quiet();
    return flights.size() == 0 && !awvalid && !wvalid;
  endfunction

  function automatic bit cold_window();
    return cold_low || edge_count <= cold_r + 3;
  endfunction

  always @(posedge clk) begin
    bit aw_held;
    bit w_held;
    bit aw_go;
    bit w_go;
    bit b_go;
    int current;

    edge_count++;

    // RESET EDGES
    if (!rst_core_n && !core_low) begin
      core_low = 1;
      core_a = edge_count;
    end
    if (rst_core_n && core_low) begin
      core_low = 0;
      core_r = edge_count;
    end
    if (!rst_cold_n && !cold_low) begin
      cold_low = 1;
      cold_a = edge_count;
    end
    if (rst_cold_n && cold_low) begin
      cold_low = 0;
      cold_r = edge_count;
    end

    aw_held = prev_awvalid && !prev_awready;
    w_held = prev_wvalid && !prev_wready;
    aw_go = awvalid && awready;
    w_go = wvalid && wready;
    b_go = bvalid && bready;

    if (enabled) begin

      // WRITER STARTS ONLY AFTER ENABLE
      if (edge_count == core_a + 4 || edge_count == cold_a + 4)
        writer_may_start = 0;

      // COLUMN READY AROUND A RESET
      if ((core_low || edge_count < core_r + reset_edges) && edge_count >= core_a + reset_edges && col_ready)
        fail($sformatf("col_ready high between A+%0d and R+%0d of a core reset", reset_edges, reset_edges - 1));
      if ((cold_low || edge_count < cold_r + reset_edges) && edge_count >= cold_a + reset_edges && col_ready)
        fail($sformatf("col_ready high between A+%0d and R+%0d of a cold reset", reset_edges, reset_edges - 1));
      if (expect_ready_r3 && (edge_count == core_r + reset_edges || edge_count == cold_r + reset_edges)
          && rst_core_n && rst_cold_n && !col_ready)
        fail($sformatf("col_ready low at R+%0d, the first beat after a reset is refused", reset_edges));

      // COLD RESET STOPS THE MASTER AT ONCE
      if (cold_low && edge_count > cold_a + reset_edges && (awvalid || wvalid))
        fail($sformatf("AWVALID or WVALID high from A+%0d of a cold reset", reset_edges));

      // HELD PAYLOADS
      if (!cold_window()) begin
        if (aw_held && !awvalid)
          fail("AWVALID dropped before AWREADY");
        if (aw_held && awvalid && (awaddr != prev_awaddr || awlen != prev_awlen))
          fail($sformatf("AW payload changed while waiting (%h/%0d to %h/%0d)", prev_awaddr, prev_awlen, awaddr, awlen));
        if (w_held && !wvalid)
          fail("WVALID dropped before WREADY");
        if (w_held && wvalid && (wdata != prev_wdata || wstrb != prev_wstrb || wlast != prev_wlast))
          fail("W payload changed while waiting");
      end

      // ADDRESS RULES
      if (awvalid && !aw_held) begin
        if (awid != 0 || awsize != 3'd4 || awburst != 2'b01 || awlock != 0 || awprot != 0 || awcache != 4'b0011)
          fail($sformatf("AW attributes id=%0d size=%0d burst=%0d lock=%0d cache=%b prot=%0d",
                         awid, awsize, awburst, awlock, awcache, awprot));
        if (awlen > 15)
          fail($sformatf("awlen %0d above 15", awlen));
        if (awaddr[3:0] != 0)
          fail($sformatf("awaddr %h not on a 16-byte beat", awaddr));
        if (int'(awaddr[7:0]) + (int'(awlen) + 1) * 16 > 256)
          fail($sformatf("burst at %h length %0d crosses a 256-byte boundary", awaddr, awlen + 1));
        if (!writer_may_start && edge_count > 1)
          fail($sformatf("new burst at %h while the writer must stay idle", awaddr));
        if (awaddr[12:0] == 0) begin
          if (awlen != 0)
            fail("header burst longer than one beat");
          foreach (flights[i])
            if (flights[i].addr[39:13] == awaddr[39:13])
              fail($sformatf("header at %h offered before the data burst at %h has its response", awaddr, flights[i].addr));
        end
      end

      // DATA RULES
      if (wvalid) begin
        current = -1;
        foreach (flights[i])
          if (current < 0 && flights[i].left > 0) current = i;
        if (current < 0 && !awvalid && !cold_window())
          fail("WVALID raised before the AWVALID of its burst");
        if (!w_held && !writer_may_start && wstrb != 0)
          fail("a W beat first offered in a drain has strobes set");
      end

      if (!cold_window() && !bready)
        fail("BREADY low outside a cold reset");

      // DRAIN BOUND
      if (core_a > cold_a && edge_count == core_a + 3 + 69 * (drain_t + 1) + 9 && !writer_may_start && !quiet())
        fail($sformatf("drain still busy %0d cycles after A+3 (T=%0d)", 69 * (drain_t + 1) + 9, drain_t));
    end

    // BURST TRACKING
    if (aw_go) begin
      flight_t fresh;
      fresh.addr = awaddr;
      fresh.left = int'(awlen) + 1;
      flights.push_back(fresh);
      aw_handshakes++;
      if (enabled && flights.size() > 4)
        fail($sformatf("%0d bursts outstanding", flights.size()));
    end
    if (w_go) begin
      current = -1;
      foreach (flights[i])
        if (current < 0 && flights[i].left > 0) current = i;
      w_handshakes++;
      if (current < 0) begin
        if (enabled) fail("W beat accepted with no open burst");
      end else begin
        if (enabled && wlast != (flights[current].left == 1))
          fail($sformatf("WLAST %0d with %0d beats left", wlast, flights[current].left));
        if (enabled && ((({1'b0, wstrb} + 17'd1) & {1'b0, wstrb}) != 0))
          fail($sformatf("strobes %h are not a run from byte 0", wstrb));
        flights[current].left--;
      end
    end
    // An AW and a last W beat taken on this edge are already counted above, so a
    // response on the same edge as the last beat is not flagged here.
    if (b_go) begin
      if (flights.size() == 0) begin
        if (enabled) fail("write response with no burst outstanding");
      end else begin
        if (flights[0].left != 0 && enabled)
          fail($sformatf("response before the last beat of its burst at %h (%0d beats left)", flights[0].addr,
                         flights[0].left));
        void'(flights.pop_front());
      end
    end
    if (!rst_cold_n)
      flights.delete();

    prev_awvalid = awvalid;
    prev_awready = awready;
    prev_wvalid = wvalid;
    prev_wready = wready;
    prev_awaddr = awaddr;
    prev_awlen = awlen;
    prev_wdata = wdata;
    prev_wstrb = wstrb;
    prev_wlast = wlast;
  end

endmodule
