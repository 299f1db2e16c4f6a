--- a/tb/plover_spw_tb.sv
+++ b/tb/plover_spw_tb.sv
@@ -20,7 +20,7 @@
   localparam bit [7:0] REG_AXI_ATTR     = 8'h12;
   localparam bit [7:0] REG_UNLISTED     = 8'h13;
 
-  localparam bit [31:0] ID_VALUE = 32'h5350_5701;
+  localparam bit [31:0] ID_VALUE = 32'h5350_5703;
 
   localparam int OP_END       = 0;
   localparam int OP_BEAT      = 1;
@@ -29,6 +29,9 @@
   localparam int OP_WAITPAGES = 4;
   localparam int OP_MARK      = 5;
 
+  localparam bit [1:0] RESP_OKAY   = 2'b00;
+  localparam bit [1:0] RESP_SLVERR = 2'b10;
+
   localparam int MAX_COMMANDS = 1 << 17;
 
   // A flush that finds the stream quiet for QUIET_CYCLES, with every earlier
@@ -257,6 +260,16 @@
   longint    ready_fall_edge;
   longint    longest_ready_low;
 
+  // STRAY RESPONSES
+  // With +gate_probe the probe on the register unit's clock gate counts the edges with its enable
+  // high while stray_probe is set.
+  bit        stray_probe;
+  int        stray_regs_probed;
+  int        stray_regs_open;
+  bit        stray_polling;
+  int        stray_reads_shifted;
+  int        producer_early_reads;
+
   initial begin
     core_period = 1.111;
     ring_period = 8.0;
@@ -297,6 +310,12 @@
     ready_fall_edge = -1;
     longest_ready_low = 0;
     attr_writes = 0;
+    stray_probe = 0;
+    stray_regs_probed = 0;
+    stray_regs_open = 0;
+    stray_polling = 0;
+    stray_reads_shifted = 0;
+    producer_early_reads = 0;
     reset_view();
     error_must = 0;
     error_may = 0;
@@ -491,6 +510,7 @@
     flush_headers = 0;
     measure_pending = 0;
     ring_hold = 0;
+    u_axi_mon.shifted = 0;
   endtask
 
   // CONSUMER
@@ -525,7 +545,8 @@
         end
         if (flush_pending && started == flush_count && !host_quiet && !status[3])
           fail("STATUS.FLUSH_DONE not set after a flush");
-        if (started == flush_count && status[3] && flush_alone && u_axi.headers_acked < flush_headers)
+        if (started == flush_count && status[3] && flush_alone
+            && u_axi.headers_acked + (u_axi_mon.shifted ? 1 : 0) < flush_headers)
           fail($sformatf("STATUS.FLUSH_DONE set with %0d of the %0d headers up to the flushed page answered",
                          u_axi.headers_acked, flush_headers));
         if (started == flush_count) flush_pending = 0;
@@ -705,11 +726,50 @@
         end
       end
       7: $display("FIGURE quarter_start_ns %0.3f", $realtime);
+      9: stray_idle();
       8: $display("FIGURE quarter_end_ns %0.3f", $realtime);
       default: fail($sformatf("unknown marker %0d", id));
     endcase
   endtask
 
+  // STRAY RESPONSE TO AN IDLE WRITER
+  // The ring is held quiet first, so that the register unit's clock is gated off when the response
+  // comes. The case goes on with a page that the writer must still write.
+  task automatic stray_idle();
+    u_ring.acquire();
+    core_cycles(128);
+    if (!u_axi_mon.quiet() || u_axi_mon.writer_count != 0)
+      fail("writer not idle at the planned stray response");
+    stray_probe = 1;
+    send_stray(RESP_OKAY);
+    core_cycles(4);
+    stray_probe = 0;
+    u_ring.release_lock();
+    if (u_axi_mon.strays_reported != 1 || !u_axi_mon.stray_bit)
+      fail("stray response to an idle writer not reported");
+    if (gate_probe) begin
+      $display("stray response: register unit gate probed on %0d edges, %0d with the enable high",
+               stray_regs_probed, stray_regs_open);
+      if (stray_regs_probed == 0)
+        fail("+gate_probe given, but the register unit's gate was not probed at the stray response");
+      if (stray_regs_open != 0)
+        fail("register unit clock not gated off at the stray response");
+    end
+  endtask
+
+  task automatic send_stray(bit [1:0] resp);
+    u_axi.plan_stray(u_axi.edge_count + 2, resp);
+    while (u_axi.stray_edge >= 0) @(negedge clk_core);
+    core_cycles(2);
+  endtask
+
+  // ERROR.AXI_STRAY is cleared by a write of 1 to bit 5.
+  task automatic clear_stray();
+    reg_write(REG_ERROR, 32'h20);
+    u_axi_mon.stray_bit = 0;
+    reg_expect(REG_ERROR, 32'h0, 32'h20);
+  endtask
+
   // The case files are found beside the bench's own sources, so that a patched copy of the
   // sources runs its own cases. From the repository the path stays tests/cases.
   function automatic string case_folder();
@@ -857,6 +917,8 @@
     if ((value[4:0] & ~(error_may | u_col.error_may)) != ((error_must | u_col.error_must) & ~(error_may | u_col.error_may)))
       fail($sformatf("ERROR reads %b, expected %b (bits %b may differ)", value[4:0], error_must | u_col.error_must,
                      error_may | u_col.error_may));
+    if (value[5] != u_axi_mon.stray_bit)
+      fail($sformatf("ERROR.AXI_STRAY reads %0d, expected %0d", value[5], u_axi_mon.stray_bit));
     reg_expect(REG_DROPPED, u_col.dropped, 32'hFFFF);
     reg_expect(REG_PRODUCER, u_axi.headers_written & 16'hFFFF, 32'hFFFF);
     if (u_check.next_page != u_check.end_page)
@@ -1009,6 +1071,11 @@
     while (case_running) @(negedge clk_core);
     clear_trap();
     case_end_checks();
+    if (u_axi_mon.strays_seen != 1)
+      fail($sformatf("%0d stray responses sent in the idle case, expected 1", u_axi_mon.strays_seen));
+    reg_expect(REG_ERROR, 32'h20, 32'h20);
+    clear_stray();
+    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
   endtask
 
   task automatic test_random();
@@ -1089,6 +1156,52 @@
     reg_write(REG_ERROR, 32'h1F);
     reg_expect(REG_ERROR, 32'h0, 32'h1F);
     error_must = 0;
+    stray_clear_race();
+  endtask
+
+  // SET WINS OVER A CLEAR
+  // A stray with SLVERR sets ERROR.AXI and ERROR.AXI_STRAY on the same edge, and a set of ERROR.AXI
+  // wins over a clear. A write of 1 to both bits is swept across the stray one core cycle at a time,
+  // so the two bits must read the same after every try, and the tries must span the write.
+  task automatic stray_clear_race();
+    int ones;
+    int zeros;
+    ones = 0;
+    zeros = 0;
+    for (int offset = 20; offset < 52; offset++) begin
+      bit [31:0] value;
+      bit [1:0] status;
+      bit [31:0] data;
+      longint sent;
+      int tag;
+      send_stray(RESP_SLVERR);
+      core_cycles(8);
+      reg_read(REG_ERROR, value);
+      if (value[5:0] != 6'h24)
+        fail($sformatf("ERROR reads %h after a stray response with SLVERR, expected 24", value));
+      u_ring.acquire();
+      sent = u_ring.request_edge;
+      tag = u_ring.queue_request(1, REG_ERROR, 32'h24);
+      while (u_ring.request_edge == sent) @(negedge clk_core);
+      core_cycles(offset);
+      u_axi.plan_stray(u_axi.edge_count + 1, RESP_SLVERR);
+      u_ring.await_response(tag, status, data);
+      u_ring.release_lock();
+      while (u_axi.stray_edge >= 0) @(negedge clk_core);
+      core_cycles(8);
+      reg_read(REG_ERROR, value);
+      if (value[5] != value[2])
+        fail($sformatf("write of 1 to ERROR bits 5 and 2 with a stray %0d cycles after the request: ERROR reads %h",
+                       offset, value));
+      if (value[5]) ones++;
+      else zeros++;
+    end
+    $display("set against clear: %0d tries kept the bits, %0d cleared them", ones, zeros);
+    if (ones == 0 || zeros == 0)
+      fail("the stray responses did not fall on both sides of the ERROR write");
+    reg_write(REG_ERROR, 32'h24);
+    u_axi_mon.stray_bit = 0;
+    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF);
   endtask
 
   // With a data burst held at its address, the host clears ENABLE, so that only
@@ -1243,6 +1356,159 @@
     end
     while (case_running) @(negedge clk_core);
     case_end_checks();
+
+    stray_traffic(0, "a data burst in mid-page");
+    stray_traffic(1, "the last data burst before a header");
+    stray_traffic(2, "a header address");
+    stray_traffic(3, "the first address of a page");
+  endtask
+
+  // STRAY RESPONSES IN TRAFFIC
+  // Every burst uses one ID and responses return in order, so the writer takes a stray that comes
+  // while bursts are outstanding as the oldest one's response. Each later response is then matched
+  // to the burst after its own until one meets a zero count, which happens only once the writer has
+  // drained and which raises ERROR.AXI_STRAY. Until then a header can go out before the last data
+  // burst is answered and PRODUCER can run one response ahead. The monitor follows the writer's
+  // count, and the host's reads of ERROR and PRODUCER are checked against it.
+  task automatic stray_traffic(int kind, string what);
+    int taken;
+    int reported;
+    int early;
+    int shifted_reads;
+    int producer_early;
+    quiet_core_reset();
+    host_restart();
+    u_col.clear_prediction();
+    error_must = 0;
+    error_may = 0;
+    set_fabric(1, 100, 140);
+    taken = u_axi_mon.strays_taken;
+    reported = u_axi_mon.surplus_reported;
+    early = u_axi_mon.early_headers;
+    shifted_reads = stray_reads_shifted;
+    producer_early = producer_early_reads;
+    u_axi_mon.first_load_stray = 0;
+    stray_polling = 1;
+    fork
+      plan_traffic_stray(kind);
+      poll_stray_view();
+    join_none
+    run_case("reset_traffic", 1);
+    stray_polling = 0;
+    u_axi.stray_stream = 0;
+    u_axi.stray_edge = -1;
+    case_end_checks();
+    $display("stray at %s: %0d taken as responses, %0d surplus responses reported, %0d early headers, %0d reads in the shift, %0d PRODUCER reads one ahead",
+             what, u_axi_mon.strays_taken - taken, u_axi_mon.surplus_reported - reported,
+             u_axi_mon.early_headers - early, stray_reads_shifted - shifted_reads, producer_early_reads - producer_early);
+    if (u_axi_mon.strays_taken == taken)
+      fail($sformatf("stray at %s never taken as a response", what));
+    if (u_axi_mon.surplus_reported - reported != u_axi_mon.strays_taken - taken || u_axi_mon.surplus != 0)
+      fail($sformatf("stray at %s: %0d strays taken, %0d surplus responses reported", what,
+                     u_axi_mon.strays_taken - taken, u_axi_mon.surplus_reported - reported));
+    if (stray_reads_shifted == shifted_reads)
+      fail($sformatf("stray at %s: ERROR never read while the writer held the surplus", what));
+    if (kind == 1 && u_axi_mon.early_headers == early)
+      fail("no header went out before its page's last data response");
+    if (kind == 3 && !u_axi_mon.first_load_stray)
+      fail("no stray fell on the edge of a page's first address load");
+    clear_stray();
+  endtask
+
+  task automatic plan_traffic_stray(int kind);
+    int tries;
+    int early;
+    longint header_edge;
+    early = u_axi_mon.early_headers;
+    while (u_axi.headers_written < 1 && stray_polling) @(negedge clk_core);
+    case (kind)
+      0: begin
+        while (u_axi_mon.writer_count < 2 && stray_polling) @(negedge clk_core);
+        u_axi.plan_stray(u_axi.edge_count + 2, RESP_OKAY);
+      end
+      1: begin
+        // Tried on later pages until the burst is a page's last
+        tries = 0;
+        while (u_axi_mon.early_headers == early && tries < 5 && stray_polling) begin
+          while (!(u_axi_mon.surplus == 0 && u_axi_mon.writer_count == 1 && u_axi.bursts.size() == 1
+                   && !u_axi.bursts[0].header && u_axi.bursts[0].done == u_axi.bursts[0].beats
+                   && u_axi.bursts[0].due > u_axi.edge_count + 3) && stray_polling)
+            @(negedge clk_core);
+          if (!stray_polling) break;
+          u_axi.plan_stray(u_axi.edge_count + 2, RESP_OKAY);
+          tries++;
+          while (u_axi.stray_edge >= 0 && stray_polling) @(negedge clk_core);
+          core_cycles(40);
+        end
+      end
+      2: begin
+        header_edge = u_axi_mon.header_take_edge;
+        while (u_axi_mon.header_take_edge == header_edge && stray_polling) @(negedge clk_core);
+        u_axi.plan_stray(u_axi_mon.header_take_edge + 1, RESP_OKAY);
+      end
+      3: begin
+        // Strays are sent on every edge from a header's response until the next address, so that one
+        // falls on the edge that loads the next page's first address. That needs the header answered
+        // before the address, so responses are fast until then and slow after, which keeps the
+        // surplus to the page's end. ERROR.AXI_STRAY, set by the strays before the load, is cleared.
+        set_fabric(1, 1, 2);
+        tries = 0;
+        while (!u_axi_mon.first_load_stray && tries < 8 && stray_polling) begin
+          int acked;
+          acked = u_axi.headers_acked;
+          while (u_axi.headers_acked == acked && stray_polling) @(negedge clk_core);
+          if (u_axi_mon.writer_count <= 1 && u_axi_mon.surplus == 0 && u_axi.bursts.size() == 0 && !axi_awvalid) begin
+            u_axi.stray_resp = RESP_OKAY;
+            u_axi.stray_stream = 1;
+            while (u_axi.stray_stream && stray_polling) @(negedge clk_core);
+            u_axi.stray_stream = 0;
+            core_cycles(2);
+            tries++;
+          end
+        end
+        set_fabric(1, 100, 140);
+        if (u_axi_mon.first_load_stray) begin
+          core_cycles(4);
+          clear_stray();
+        end
+      end
+      default: fail($sformatf("unknown stray kind %0d", kind));
+    endcase
+  endtask
+
+  // ERROR.AXI_STRAY must follow the writer's count at every read, and PRODUCER may lead the
+  // answered headers by one only while the writer holds a surplus. A read during which the expected
+  // bit changes is not judged.
+  task automatic poll_stray_view();
+    while (stray_polling) begin
+      bit [31:0] value;
+      bit [31:0] producer;
+      bit [1:0] status;
+      bit skipped;
+      bit expected;
+      bit shift_before;
+      int acked_before;
+      core_cycles(97);
+      if (!stray_polling) break;
+      expected = u_axi_mon.stray_bit;
+      shift_before = u_axi_mon.surplus > 0;
+      host_access(0, REG_ERROR, 32'h0, 1, status, value, skipped);
+      if (skipped) continue;
+      if (expected == u_axi_mon.stray_bit && (u_axi_mon.surplus > 0) == shift_before) begin
+        if (value[5] != expected)
+          fail($sformatf("ERROR.AXI_STRAY reads %0d in traffic, expected %0d (surplus %0d)", value[5], expected,
+                         u_axi_mon.surplus));
+        if (shift_before) stray_reads_shifted++;
+      end
+      acked_before = u_axi.headers_acked;
+      shift_before = u_axi_mon.shifted;
+      host_access(0, REG_PRODUCER, 32'h0, 1, status, producer, skipped);
+      if (skipped) continue;
+      if (int'(producer[15:0]) < acked_before || int'(producer[15:0]) > u_axi.headers_acked + (u_axi_mon.shifted ? 1 : 0))
+        fail($sformatf("PRODUCER reads %0d with %0d to %0d headers answered", producer[15:0], acked_before,
+                       u_axi.headers_acked));
+      if (int'(producer[15:0]) > u_axi.headers_acked) producer_early_reads++;
+    end
   endtask
 
   task automatic test_cold_reset();
@@ -1444,6 +1710,58 @@
     host_restart();
     u_col.clear_prediction();
     run_case("reset_traffic", 1);
+    case_end_checks();
+
+    core_reset_after_stray();
+  endtask
+
+  // CORE RESET AFTER A STRAY RESPONSE
+  // ERROR.AXI_STRAY runs on the ungated clock but takes the core reset like the other bits. The
+  // first register access after the reset is sent at once and repeated until the registers take it.
+  task automatic core_reset_after_stray();
+    longint a_edge;
+    bit [1:0] status;
+    bit [31:0] data;
+    int tries;
+    quiet_core_reset();
+    host_restart();
+    u_col.clear_prediction();
+    error_must = 0;
+    error_may = 0;
+    set_fabric(2, 1, 4);
+    launch_case("reset_traffic");
+    while (u_axi.headers_acked < 1 && case_running) @(negedge clk_core);
+    while (!(u_axi_mon.writer_count == 0 && u_axi_mon.quiet() && u_axi.outstanding() == 0) && case_running)
+      @(negedge clk_core);
+    send_stray(RESP_OKAY);
+    core_cycles(4);
+    if (!u_axi_mon.stray_bit) fail("stray response between pages not reported");
+    reg_expect(REG_ERROR, 32'h20, 32'h20);
+    if (!case_running) fail("the case ended before the core reset");
+
+    hold_ring();
+    @(negedge clk_core);
+    rst_core_n = 0;
+    a_edge = core_edges + 1;
+    abort_running_case();
+    host_quiet = 1;
+    while (core_edges < a_edge + 4) @(negedge clk_core);
+    u_col.abort_offer();
+    core_cycles(20);
+    rst_core_n = 1;
+    tries = 0;
+    do begin
+      u_ring.access(0, REG_ERROR, 0, status, data);
+      tries++;
+    end while (status == 2'd2 && tries < 64);
+    if (status != 2'd0 || data != {26'd0, u_axi_mon.stray_bit, 5'd0})
+      fail($sformatf("first ERROR read after a core reset: status %0d data %h after %0d tries", status, data, tries));
+    wait_quiet(20000);
+    core_cycles(200);
+    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF);
+    host_restart();
+    u_col.clear_prediction();
+    run_case("reset_traffic", 1);
     case_end_checks();
   endtask
 
--- a/tb/spw_tb_axi_monitor.sv
+++ b/tb/spw_tb_axi_monitor.sv
@@ -63,6 +63,25 @@
   int      reserved_offers;
   int      failures;
 
+  // WRITER'S VIEW OF THE RESPONSES
+  // The writer counts an address from the edge that loads it and a response one edge after its
+  // handshake, and reports a response that meets a count of zero (ERROR.AXI_STRAY). A planned stray
+  // that meets a count above zero is taken as the oldest burst's response, so the writer then counts
+  // one burst fewer than the fabric holds (surplus) until a response meets a zero count.
+  int      writer_count;
+  int      surplus;
+  bit      b_prev;
+  bit      b_prev_planned;
+  bit      stray_bit;          // ERROR.AXI_STRAY as the writer must hold it
+  bit      shifted;            // a surplus was held since the host last cleared this
+  int      strays_seen;
+  int      strays_taken;       // taken as a burst's response
+  int      strays_reported;    // reported at once
+  int      surplus_reported;   // a surplus response that met a zero count
+  int      early_headers;      // header offered with a data burst still unanswered
+  longint  header_take_edge;
+  bit      first_load_stray;   // a planned stray handshake on the edge of a page's first address load
+
   initial begin
     enabled = 0;
     writer_may_start = 0;
@@ -93,6 +112,19 @@
     programmed_offers = 0;
     reserved_offers = 0;
     failures = 0;
+    writer_count = 0;
+    surplus = 0;
+    b_prev = 0;
+    b_prev_planned = 0;
+    stray_bit = 0;
+    shifted = 0;
+    strays_seen = 0;
+    strays_taken = 0;
+    strays_reported = 0;
+    surplus_reported = 0;
+    early_headers = 0;
+    header_take_edge = -1;
+    first_load_stray = 0;
   end
 
   function automatic void fail(string msg);
@@ -119,8 +151,10 @@
     bit w_go;
     bit b_go;
     int current;
+    int flights_before;
 
     edge_count++;
+    flights_before = flights.size();
 
     // RESET EDGES
     if (!rst_core_n && !core_low) begin
@@ -201,8 +235,10 @@
           if (awlen != 0)
             fail("header burst longer than one beat");
           foreach (flights[i])
-            if (flights[i].addr[39:13] == awaddr[39:13])
-              fail($sformatf("header at %h offered before the data burst at %h has its response", awaddr, flights[i].addr));
+            if (flights[i].addr[39:13] == awaddr[39:13]) begin
+              if (surplus > 0) early_headers++;
+              else fail($sformatf("header at %h offered before the data burst at %h has its response", awaddr, flights[i].addr));
+            end
         end
       end
 
@@ -232,7 +268,8 @@
       fresh.left = int'(awlen) + 1;
       flights.push_back(fresh);
       aw_handshakes++;
-      if (enabled && flights.size() > 4)
+      if (awaddr[12:0] == 0) header_take_edge = edge_count;
+      if (enabled && flights.size() > 4 + surplus)
         fail($sformatf("%0d bursts outstanding", flights.size()));
     end
     if (w_go) begin
@@ -252,7 +289,9 @@
     end
     // An AW and a last W beat taken on this edge are already counted above, so a
     // response on the same edge as the last beat is not flagged here.
-    if (b_go) begin
+    if (b_go && u_axi.stray_now) begin
+      strays_seen++;
+    end else if (b_go) begin
       if (flights.size() == 0) begin
         if (enabled) fail("write response with no burst outstanding");
       end else begin
@@ -265,6 +304,41 @@
     if (!rst_cold_n)
       flights.delete();
 
+    // WRITER COUNT
+    if (awvalid && !aw_held) writer_count++;
+    if (b_prev) begin
+      if (writer_count == 0) begin
+        if (b_prev_planned) begin
+          strays_reported++;
+        end else if (surplus > 0) begin
+          surplus_reported++;
+          surplus--;
+          if (enabled && flights_before != surplus)
+            fail($sformatf("surplus response met a zero count with %0d bursts outstanding and a surplus of %0d left",
+                           flights_before, surplus));
+        end
+        stray_bit = 1;
+      end else begin
+        writer_count--;
+        if (b_prev_planned) begin
+          surplus++;
+          strays_taken++;
+          if (awvalid && !aw_held && awaddr[12:0] == 13'h10 && writer_count == 0) first_load_stray = 1;
+        end
+      end
+    end
+    if (surplus > 0) shifted = 1;
+    if (!rst_cold_n || (core_low && edge_count >= core_a + reset_edges)
+        || (!core_low && edge_count < core_r + reset_edges && core_r > core_a)) begin
+      stray_bit = 0;
+    end
+    if (!rst_cold_n) begin
+      writer_count = 0;
+      surplus = 0;
+    end
+    b_prev = b_go;
+    b_prev_planned = b_go && u_axi.stray_now;
+
     prev_awvalid = awvalid;
     prev_awready = awready;
     prev_wvalid = wvalid;
--- a/tb/spw_tb_axi_slave.sv
+++ b/tb/spw_tb_axi_slave.sv
@@ -59,6 +59,12 @@
   int         data_bursts;
   int         errors_given;
   bit         error_data_armed;
+  longint     stray_edge;     // edge of the next planned stray response, -1 for none
+  bit [1:0]   stray_resp;
+  bit         stray_now;      // BVALID of this cycle is a planned stray
+  bit         stray_stream;   // a planned stray on every edge until the master offers an address
+  longint     stray_sent_edge;
+  int         strays_sent;
   int         aw_wait;
   int         aw_target;
   int         w_wait;
@@ -87,6 +93,12 @@
     data_bursts = 0;
     errors_given = 0;
     error_data_armed = 0;
+    stray_edge = -1;
+    stray_resp = 0;
+    stray_now = 0;
+    stray_stream = 0;
+    stray_sent_edge = -1;
+    strays_sent = 0;
     aw_wait = 0;
     aw_target = 0;
     w_wait = 0;
@@ -165,6 +177,13 @@
     error_data_armed = 0;
   endfunction
 
+  // A planned stray response goes out at the given edge, or at the first later edge with no response
+  // of a burst offered.
+  function automatic void plan_stray(longint at_edge, bit [1:0] resp);
+    stray_edge = at_edge;
+    stray_resp = resp;
+  endfunction
+
   function automatic int outstanding();
     int count = 0;
     foreach (bursts[i]) count++;
@@ -198,6 +217,7 @@
 
     if (!rst_cold_n) begin
       bursts.delete();
+      stray_now = 0;
       awready = 0;
       wready = 0;
       bvalid = 0;
@@ -309,6 +329,18 @@
         if (done_burst.header && done_burst.wrote) headers_acked++;
         if (done_burst.error && !done_burst.header) slot_error[done_burst.addr >> 13] = 1;
       end
+
+      // PLANNED STRAY
+      stray_now = 0;
+      if (awvalid) stray_stream = 0;
+      if ((stray_stream || (stray_edge >= 0 && upcoming >= stray_edge)) && !bvalid && bready) begin
+        bvalid = 1;
+        bresp = stray_resp;
+        stray_now = 1;
+        if (!stray_stream) stray_edge = -1;
+        stray_sent_edge = upcoming;
+        strays_sent++;
+      end
     end
   end
 
--- a/tb/spw_tb_gate_probe.sv
+++ b/tb/spw_tb_gate_probe.sv
@@ -4,8 +4,21 @@
 );
 
   bit reported = 0;
+  bit register_gate = 0;
+
+  // The register unit's gate is told apart by its instance name.
+  initial begin
+    string path;
+    path = $sformatf("%m");
+    for (int i = 0; i + 7 <= path.len(); i++)
+      if (path.substr(i, i + 6) == "u_cg_rg") register_gate = 1;
+  end
 
   always @(posedge clk) begin
+    if (register_gate && plover_spw_tb.stray_probe) begin
+      plover_spw_tb.stray_regs_probed++;
+      if (enable) plover_spw_tb.stray_regs_open++;
+    end
     if (plover_spw_tb.gates_must_close) begin
       plover_spw_tb.gates_probed_edges++;
       if (enable) begin
--- a/tb/spw_tb_page_checker.sv
+++ b/tb/spw_tb_page_checker.sv
@@ -279,7 +279,9 @@
                          u_axi.line_strb.exists(key) ? u_axi.line_strb[key] : 16'h0, want));
           break;
         end
-        if (!u_axi.line_acked.exists(key)) begin
+        // While the writer holds a surplus response, it can send a header before the last data burst
+        // of the page is answered.
+        if (!u_axi.line_acked.exists(key) && u_axi_mon.surplus == 0) begin
           fail($sformatf("page %0d header written before line %0d had its response", next_page, line));
           break;
         end
