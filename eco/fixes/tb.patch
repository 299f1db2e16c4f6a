--- a/tb/plover_spw_tb.sv
+++ b/tb/plover_spw_tb.sv
@@ -226,7 +226,6 @@
   bit        flush_pending;
   int        flush_count;
   int        flush_headers;
-  bit        flush_alone;
   int        mark_rows;
   int        measure_first;
   int        measure_last;
@@ -300,7 +299,6 @@
     flush_pending = 0;
     flush_count = 0;
     flush_headers = 0;
-    flush_alone = 0;
     mark_rows = 0;
     measure_first = 0;
     measure_last = 0;
@@ -545,7 +543,7 @@
         end
         if (flush_pending && started == flush_count && !host_quiet && !status[3])
           fail("STATUS.FLUSH_DONE not set after a flush");
-        if (started == flush_count && status[3] && flush_alone
+        if (started == flush_count && status[3]
             && u_axi.headers_acked + (u_axi_mon.shifted ? 1 : 0) < flush_headers)
           fail($sformatf("STATUS.FLUSH_DONE set with %0d of the %0d headers up to the flushed page answered",
                          u_axi.headers_acked, flush_headers));
@@ -571,7 +569,6 @@
   task automatic regwrite_command(bit [7:0] addr, bit [31:0] data);
     bit locked;
     bit quiet_flush;
-    bit alone;
     int pages;
     longint issued;
     locked = (addr >= REG_SCHEMA && addr <= REG_SLOTS) || addr == REG_AXI_ATTR;
@@ -609,14 +606,9 @@
       u_axi_mon.writer_may_start = 1;
     end
     if (addr == REG_CTRL) enable_view = data[0];
-    // An earlier flush still in flight may set FLUSH_DONE after this write
-    // clears it, so the page is checked only when every earlier flushed page
-    // has its response.
     quiet_flush = 0;
-    alone = 0;
     pages = 0;
     if (addr == REG_CTRL && data[1]) begin
-      alone = u_axi.headers_acked >= flush_headers;
       pages = u_check.pages_holding(u_col.rows_kept);
       quiet_flush = flush_finds_quiet(pages);
     end
@@ -633,7 +625,6 @@
     if (addr == REG_CTRL && data[1]) begin
       flush_count++;
       flush_pending = 1;
-      flush_alone = alone;
       flush_headers = pages;
       if (quiet_flush) begin
         int page;
@@ -728,8 +719,51 @@
       7: $display("FIGURE quarter_start_ns %0.3f", $realtime);
       9: stray_idle();
       8: $display("FIGURE quarter_end_ns %0.3f", $realtime);
+      10: flush_behind_page();
       default: fail($sformatf("unknown marker %0d", id));
     endcase
+  endtask
+
+  // FLUSH BEHIND A CLOSED PAGE
+  // The page that will hold the last row sent so far is held at its first data burst. The next flush
+  // must be written while the page before it, closed by an earlier flush, still waits for its header's
+  // response. Once that response is in, FLUSH_DONE must read 0 for as long as the page is held.
+  task automatic flush_behind_page();
+    int held;
+    int flushes;
+    held = u_check.pages_holding(u_col.rows_kept) - 1;
+    flushes = flush_count;
+    clear_trap();
+    u_axi.trap_mode = 1;
+    u_axi.trap_page = held;
+    fork
+      begin
+        bit [31:0] status;
+        longint written;
+        longint answered;
+        while (flush_count == flushes && !abort_case) @(negedge clk_core);
+        written = core_edges;
+        if (u_axi.headers_acked >= held)
+          fail($sformatf("page %0d answered before the flush behind it was written", held - 1));
+        while (u_axi.headers_acked < held && !abort_case) @(negedge clk_core);
+        answered = core_edges;
+        while (!u_axi.trap_hit && u_axi.headers_acked <= held && !abort_case) @(negedge clk_core);
+        if (!u_axi.trap_hit && !abort_case) fail($sformatf("page %0d not held at its first data burst", held));
+        if (u_axi.trap_hit && !abort_case) begin
+          core_cycles(8);
+          reg_read(REG_STATUS, status);
+          if (status[3])
+            fail($sformatf("STATUS.FLUSH_DONE set with page %0d answered and page %0d, which holds the flushed rows, held",
+                           held - 1, held));
+          else
+            $display("flush behind a page: page %0d answered %0d cycles after the flush was written, FLUSH_DONE clear with page %0d held",
+                     held - 1, answered - written, held);
+        end
+        u_axi.trap_release = 1;
+        while (u_axi.headers_acked <= held && !abort_case) @(negedge clk_core);
+        clear_trap();
+      end
+    join_none
   endtask
 
   // STRAY RESPONSE TO AN IDLE WRITER
@@ -862,11 +896,11 @@
       endcase
     end
     if (done) wait_all_pages(name);
-    if (done && measure_pending) page_cycles();
+    if (done && measure_pending) page_cycles(name);
     case_running = 0;
   endtask
 
-  task automatic page_cycles();
+  task automatic page_cycles(string name);
     longint span;
     int pages;
     int cycles;
@@ -878,10 +912,13 @@
     pages = measure_last - measure_first + 1;
     span = u_check.header_edges[measure_last] - u_check.header_edges[measure_first - 1];
     cycles = int'((span + pages / 2) / pages);
-    $display("FIGURE page_cycles %0d", cycles);
+    if (name == "workload")
+      $display("FIGURE page_cycles %0d", cycles);
+    else
+      $display("%s page_cycles %0d", name, cycles);
     page_cycles_done = 1;
     if (cycles > 1400)
-      fail($sformatf("page_cycles %0d above 1,400", cycles));
+      fail($sformatf("%s page_cycles %0d above 1,400", name, cycles));
   endtask
 
   task automatic launch_case(string name);
@@ -1050,6 +1087,34 @@
     test_plain("workload", 0, 2, 4);
     if (!page_cycles_done) fail("workload case printed no page_cycles figure");
     attributes_used("workload", 0);
+    rate_cases();
+  endtask
+
+  // Random column data must hold the page rate at any COMPARE_BYTES. Narrow values
+  // padded with zeros give many matches of exactly 4 bytes, and 1-byte values give
+  // full-length matches at 16 that no extension lengthens.
+  task automatic rate_cases();
+    string names [3];
+    names[0] = "rate_narrow";
+    names[1] = "rate_wide";
+    names[2] = "rate_byte";
+    for (int i = 0; i < 3; i++) begin
+      hold_ring();
+      @(negedge clk_core);
+      rst_cold_n = 0;
+      core_cycles(20);
+      rst_cold_n = 1;
+      core_cycles(200);
+      host_restart();
+      u_col.clear_prediction();
+      error_must = 0;
+      error_may = 0;
+      page_cycles_done = 0;
+      set_fabric(0, 2, 4);
+      run_case(names[i]);
+      case_end_checks();
+      if (!page_cycles_done) fail($sformatf("%s printed no page_cycles", names[i]));
+    end
   endtask
 
   // The page's data burst is held at the address until the column stream and
@@ -1269,6 +1334,125 @@
     while (case_running) @(negedge clk_core);
     case_end_checks();
     mbist_planted_fault();
+    mbist_beside_batch();
+  endtask
+
+  // MBIST START BESIDE A BATCH
+  // A batch of one 8-byte column with three rows (two beats) is offered a few cycles either side
+  // of the edge at which the registers take a START. Either the beats go in and START is refused,
+  // or the beats wait until the test has ended. Each batch is then flushed and its page checked.
+  task automatic mbist_beside_batch();
+    int ran;
+    int refused;
+    quiet_core_reset();
+    host_restart();
+    u_col.clear_prediction();
+    error_must = 0;
+    error_may = 0;
+    reg_write(REG_COLTYPE0, 32'h3);
+    u_col.coltype[0] = 4'd3;
+    reg_write(REG_BASE_LO, 32'h4000_0000);
+    base_lo = 32'h4000_0000;
+    reg_write(REG_SLOTS, 32'd16);
+    slots_raw = 32'd16;
+    reg_write(REG_IDLE_LIMIT, 32'd0);
+    u_check.clear_pages();
+    loaded_case = "";
+    u_check.base = view_base();
+    u_check.slots = view_slots();
+    u_check.clear_headers();
+    ran = 0;
+    refused = 0;
+    for (int delay = 3; delay < 15; delay++) begin
+      bit [63:0] values [3];
+      bit [7:0] image [$];
+      bit [1:0] status;
+      bit [31:0] data;
+      bit [31:0] error;
+      longint sent;
+      longint offered;
+      longint first_taken;
+      longint beats_before;
+      int tag;
+      int polls;
+      bit mbist_ran;
+
+      for (int r = 0; r < 3; r++) begin
+        values[r] = {8'(delay), 8'(r), 48'h6d62_6973_7421};
+        for (int i = 0; i < 8; i++) image.push_back(8'h00);
+        for (int i = 0; i < 8; i++) image.push_back(values[r][8 * i +: 8]);
+      end
+
+      // START AND BEATS
+      // The node raises its request four ring edges after the slot, and the registers act on it
+      // two or three core edges later. The offers start about seven core cycles before that.
+      longest_ready_low = 0;
+      beats_before = u_col.beats_accepted;
+      u_ring.acquire();
+      sent = u_ring.request_edge;
+      tag = u_ring.queue_request(1, REG_MBIST_CTRL, 32'h1);
+      while (u_ring.request_edge == sent) @(negedge clk_core);
+      while (u_ring.edge_count < u_ring.request_edge + 3) @(negedge clk_core);
+      core_cycles(delay);
+      offered = core_edges;
+      u_col.push({4'd1, 15'd0, 16'd0, 1'b0, 1'b0, 1'b0, 5'd16, 5'd0, 16'd0, values[1], values[0]});
+      u_col.push({4'd1, 15'd0, 16'd0, 1'b1, 1'b1, 1'b0, 5'd8, 5'd0, 16'd0, 64'd0, values[2]});
+      fork
+        u_ring.await_response(tag, status, data);
+        begin
+          while (u_col.beats_accepted == beats_before) @(negedge clk_core);
+          first_taken = u_col.last_accept_edge;
+          while (u_col.busy()) @(negedge clk_core);
+        end
+      join
+      u_ring.release_lock();
+      if (status != 2'd0)
+        fail($sformatf("write of MBIST_CTRL.START answered with status %0d", status));
+
+      // OUTCOME
+      polls = 0;
+      data = 32'h1;
+      while (data[0] && polls < 100) begin
+        reg_read(REG_MBIST_STATUS, data);
+        polls++;
+      end
+      mbist_ran = longest_ready_low > 1000;
+      reg_read(REG_ERROR, error);
+      if (mbist_ran == error[3])
+        fail($sformatf("START beside a batch offered %0d cycles late: col_ready low for %0d cycles, MBIST_REFUSED %0d",
+                       delay, longest_ready_low, error[3]));
+      else if (mbist_ran && first_taken - offered < 1000)
+        fail($sformatf("MBIST ran over a batch whose first beat was taken %0d cycles after its offer",
+                       first_taken - offered));
+      if (mbist_ran) ran++;
+      else refused++;
+      if (error[3]) reg_write(REG_ERROR, 32'h8);
+
+      // PAGE
+      u_check.add_page(image, 3, 5'b00101);
+      u_axi_mon.writer_may_start = 1;
+      reg_write(REG_CTRL, 32'h3);
+      enable_view = 1;
+      polls = 0;
+      while (u_check.pages_left() > 0 && polls < 20000) begin
+        @(negedge clk_core);
+        polls++;
+      end
+      if (u_check.pages_left() > 0)
+        fail($sformatf("no page for the batch offered %0d cycles late", delay));
+      reg_write(REG_CTRL, 32'h0);
+      enable_view = 0;
+      polls = 0;
+      data = 32'h1;
+      while (data[0] && polls < 50) begin
+        reg_read(REG_STATUS, data);
+        polls++;
+      end
+      if (data[0]) fail("STATUS.BUSY still set after the batch's page");
+    end
+    $display("MBIST beside a batch: %0d tests ran, %0d starts refused", ran, refused);
+    if (ran == 0 || refused == 0)
+      fail("the batches did not fall on both sides of the START");
   endtask
 
   // With +mem_fault=NAME (a 256x64 memory: u_bank0, u_bank1 or u_chain0 to
@@ -1713,6 +1897,65 @@
     case_end_checks();
 
     core_reset_after_stray();
+    write_across_reset();
+  endtask
+
+  // WRITE ACROSS A SHORT RESET
+  // A write of IDLE_LIMIT is sent, and a 20-cycle core or cold reset starts at a swept offset from
+  // the edge at which the node samples the write's first flit. The node has taken the write before
+  // it can see the reset, so the write must end with ERROR and IDLE_LIMIT must keep its reset value.
+  task automatic write_across_reset();
+    int late_before;
+    int tries_total;
+    late_before = u_ring.late_errors;
+    tries_total = 0;
+    hold_ring();
+    u_ring.late_error_ok = 1;
+    for (int cold = 0; cold < 2; cold++)
+      for (int offset = -6; offset <= 10; offset++) begin
+        longint first;
+        real first_ns;
+        int tag;
+        int tries;
+        bit [1:0] status;
+        bit [1:0] read_status;
+        bit [31:0] data;
+        u_ring.acquire();
+        first = u_ring.slot_edge;
+        while (first < u_ring.edge_count + 4) first += 4;
+        u_ring.force_slot_edge = first;
+        tag = u_ring.queue_request(1, REG_IDLE_LIMIT, 32'd77);
+        while (u_ring.edge_count < first - 2) @(negedge clk_ring);
+        first_ns = $realtime + 1.5 * ring_period;
+        while ($realtime < first_ns + offset * core_period) @(negedge clk_core);
+        if (cold) rst_cold_n = 0;
+        else rst_core_n = 0;
+        core_cycles(20);
+        rst_core_n = 1;
+        rst_cold_n = 1;
+        u_ring.await_response(tag, status, data);
+        tries = 0;
+        do begin
+          u_ring.transact(0, REG_IDLE_LIMIT, 0, read_status, data);
+          tries++;
+        end while (read_status == 2'd2 && tries < 64);
+        u_ring.release_lock();
+        tries_total += tries;
+        if (status != 2'd2 || read_status != 2'd0 || data != 32'd1024)
+          fail($sformatf("IDLE_LIMIT write with a %s reset from %0d core cycles after its first flit: answered %0d, IDLE_LIMIT then reads %0d (status %0d)",
+                         cold ? "cold" : "core", offset, status, data, read_status));
+      end
+    u_ring.late_error_ok = 0;
+    u_ring.force_slot_edge = -1;
+    $display("write across a short reset: %0d answered ERROR in a later slot, %0d reads to the first answer",
+             u_ring.late_errors - late_before, tries_total);
+    core_cycles(200);
+    host_restart();
+    u_col.clear_prediction();
+    error_must = 0;
+    error_may = 0;
+    reg_expect(REG_AXI_ATTR, 32'h3, 32'hFFFF_FFFF);
+    reg_expect(REG_IDLE_LIMIT, 32'd1024, 32'hFFFF_FFFF);
   endtask
 
   // CORE RESET AFTER A STRAY RESPONSE
--- a/tb/spw_tb_page_checker.sv
+++ b/tb/spw_tb_page_checker.sv
@@ -16,6 +16,7 @@
   bit              host_poll;
 
   // STATE
+  int      free_line;
   int      start_page;
   int      next_page;
   int      end_page;
@@ -33,6 +34,7 @@
     base = 0;
     slots = 1;
     host_poll = 0;
+    free_line = 0;
     start_page = 0;
     next_page = 0;
     end_page = 0;
@@ -97,6 +99,44 @@
       records.push_back(line);
       line += 1 + (ulen + 15) / 16;
     end
+    free_line = line;
+  endfunction
+
+  // PAGES BUILT BY THE BENCH
+  // These replace the loaded list. Only a bound is known for the compressed length, that of
+  // literal-only sequences of up to 64 bytes.
+  function automatic void clear_pages();
+    records.delete();
+    free_line = 0;
+    expect_lines[0] = {32'hFFFF_FFFF, 96'd0};
+    restart(0, 0);
+  endfunction
+
+  function automatic void add_page(bit [7:0] image [$], int rows, bit [4:0] flags);
+    logic [127:0] record;
+    int ulen;
+    int bound;
+    ulen = image.size();
+    bound = ulen + 4 * ((ulen + 63) / 64);
+    record = '0;
+    record[15:0] = 16'(rows);
+    record[31:16] = 16'd8;
+    record[47:32] = 16'(ulen);
+    record[68:64] = flags;
+    record[95:80] = 16'(records.size());
+    record[111:96] = 16'd1;
+    record[127:112] = 16'(bound);
+    expect_lines[free_line] = record;
+    for (int i = 0; i < (ulen + 15) / 16; i++) begin
+      logic [127:0] line;
+      line = '0;
+      for (int j = 0; j < 16 && 16 * i + j < ulen; j++) line[8 * j +: 8] = image[16 * i + j];
+      expect_lines[free_line + 1 + i] = line;
+    end
+    records.push_back(free_line);
+    free_line += 1 + (ulen + 15) / 16;
+    expect_lines[free_line] = {32'hFFFF_FFFF, 96'd0};
+    end_page = records.size();
   endfunction
 
   // Sequence numbers and slot indices start again at 0 after a core or cold reset.
--- a/tb/spw_tb_ring_master.sv
+++ b/tb/spw_tb_ring_master.sv
@@ -41,6 +41,7 @@
   int       foreign_percent;
   bit       enabled;
   longint   force_slot_edge;
+  bit       late_error_ok;     // a passed request may end with ERROR across a core reset
 
   // STATE
   packet_t   tx_queue [$];
@@ -68,6 +69,7 @@
   int        foreign_sent;
   int        foreign_seen;
   int        responses;
+  int        late_errors;
   bit [31:0] rng;
   int        failures;
 
@@ -76,6 +78,7 @@
     foreign_percent = 15;
     enabled = 0;
     force_slot_edge = -1;
+    late_error_ok = 0;
     next_tag = 1;
     phase = 0;
     edge_count = 0;
@@ -99,6 +102,7 @@
     foreign_sent = 0;
     foreign_seen = 0;
     responses = 0;
+    late_errors = 0;
     rng = 32'h0bad_cafe;
     failures = 0;
     slot.kind = SLOT_EMPTY;
@@ -264,8 +268,9 @@
       if (tag != out_tag)
         fail($sformatf("slot of request %0d reused for the response of %0d", out_tag, tag));
     end else begin
-      if (status == 2'(STATUS_BUSY) || status == 2'(STATUS_ERROR))
+      if (status == 2'(STATUS_BUSY) || (status == 2'(STATUS_ERROR) && !late_error_ok))
         fail($sformatf("status %0d returned in a later slot, not at once", status));
+      if (status == 2'(STATUS_ERROR)) late_errors++;
       if (status == 2'(STATUS_OK) && requests[tag].write && data != 0)
         fail($sformatf("write response carries data %h", data));
     end
