diff -ruN a/tb/plover_spw_tb.sv b/tb/plover_spw_tb.sv
--- a/tb/plover_spw_tb.sv
+++ b/tb/plover_spw_tb.sv
@@ -17,6 +17,8 @@
   localparam bit [7:0] REG_DROPPED      = 8'h0F;
   localparam bit [7:0] REG_MBIST_CTRL   = 8'h10;
   localparam bit [7:0] REG_MBIST_STATUS = 8'h11;
+  localparam bit [7:0] REG_AXI_ATTR     = 8'h12;
+  localparam bit [7:0] REG_UNLISTED     = 8'h13;
 
   localparam bit [31:0] ID_VALUE = 32'h5350_5701;
 
@@ -246,6 +248,8 @@
   bit [31:0] base_lo;
   bit [31:0] base_hi;
   bit [31:0] slots_raw;
+  bit [31:0] attr_raw;
+  int        attr_writes;
   bit [4:0]  error_must;
   bit [4:0]  error_may;
 
@@ -292,6 +296,7 @@
     failures = 0;
     ready_fall_edge = -1;
     longest_ready_low = 0;
+    attr_writes = 0;
     reset_view();
     error_must = 0;
     error_may = 0;
@@ -422,6 +427,8 @@
     base_lo = 0;
     base_hi = 0;
     slots_raw = 1;
+    attr_raw = 32'h3;
+    u_axi_mon.attributes = 7'h03;
     u_col.columns = 1;
     for (int i = 0; i < 32; i++) u_col.coltype[i] = 4'd0;
   endfunction
@@ -438,6 +445,39 @@
     return value;
   endfunction
 
+  // AXI_ATTR written outside the case files. The monitor checks every later burst against it.
+  task automatic set_attributes(bit [31:0] value);
+    reg_write(REG_AXI_ATTR, value);
+    attr_raw = value;
+    u_axi_mon.attributes = value[6:0];
+    reg_expect(REG_AXI_ATTR, {25'd0, value[6:0]}, 32'hFFFF_FFFF);
+  endtask
+
+  // The node answers ERROR until it sees the core out of reset, so the read is
+  // repeated until the registers take it. The first answer must be the reset value.
+  task automatic first_attr_read(string what);
+    bit [1:0] status;
+    bit [31:0] data;
+    int tries;
+    tries = 0;
+    do begin
+      u_ring.access(0, REG_AXI_ATTR, 0, status, data);
+      tries++;
+    end while (status == 2'd2 && tries < 64);
+    if (status != 2'd0 || data != 32'h3)
+      fail($sformatf("first AXI_ATTR read after %s: status %0d data %h after %0d tries, expected 3", what, status,
+                     data, tries));
+  endtask
+
+  function automatic void attributes_used(string name, bit reserved);
+    if (attr_writes == 0)
+      fail($sformatf("%s wrote no AXI_ATTR", name));
+    if (u_axi_mon.programmed_offers == 0)
+      fail($sformatf("%s: no burst carried programmed attributes", name));
+    if (reserved && u_axi_mon.reserved_offers == 0)
+      fail($sformatf("%s: no burst carried a reserved cache code", name));
+  endfunction
+
   // Everything the host forgets at a core or cold reset.
   task automatic host_restart();
     reset_view();
@@ -513,7 +553,7 @@
     bit alone;
     int pages;
     longint issued;
-    locked = addr >= REG_SCHEMA && addr <= REG_SLOTS;
+    locked = (addr >= REG_SCHEMA && addr <= REG_SLOTS) || addr == REG_AXI_ATTR;
     if (locked && enable_view) begin
       error_must[4] = 1;
     end else begin
@@ -526,6 +566,11 @@
         REG_BASE_LO: base_lo = data;
         REG_BASE_HI: base_hi = data;
         REG_SLOTS:   slots_raw = data;
+        REG_AXI_ATTR: begin
+          attr_raw = data;
+          attr_writes++;
+          u_axi_mon.attributes = data[6:0];
+        end
         default:
           if (addr >= REG_COLTYPE0 && addr < REG_COLTYPE0 + 4)
             for (int i = 0; i < 8; i++) u_col.coltype[(addr - REG_COLTYPE0) * 8 + i] = data[4 * i +: 4];
@@ -556,6 +601,14 @@
     end
     issued = core_edges;
     reg_write(addr, data, 1);
+    if (addr == REG_AXI_ATTR && !enable_view) begin
+      bit [1:0] status;
+      bit [31:0] value;
+      bit skipped;
+      host_access(0, REG_AXI_ATTR, 32'h0, 1, status, value, skipped);
+      if (!skipped && (status != 2'd0 || value != {25'd0, data[6:0]}))
+        fail($sformatf("AXI_ATTR written with %h reads %h (status %0d)", data, value, status));
+    end
     if (addr == REG_CTRL && data[1]) begin
       flush_count++;
       flush_pending = 1;
@@ -657,11 +710,23 @@
     endcase
   endtask
 
+  // The case files are found beside the bench's own sources, so that a patched copy of the
+  // sources runs its own cases. From the repository the path stays tests/cases.
+  function automatic string case_folder();
+    string source;
+    int slashes [$];
+    source = `__FILE__;
+    for (int i = 0; i < source.len(); i++)
+      if (source[i] == "/") slashes.push_back(i);
+    if (slashes.size() < 2) return "tests/cases/";
+    return {source.substr(0, slashes[slashes.size() - 2]), "tests/cases/"};
+  endfunction
+
   function automatic bit load_case(string name);
     int fd;
     string path;
     if (name == loaded_case) return 1;
-    path = {"tests/cases/", name, ".cmd.hex"};
+    path = {case_folder(), name, ".cmd.hex"};
     fd = $fopen(path, "r");
     if (fd == 0) begin
       fail($sformatf("cannot open %s", path));
@@ -669,7 +734,7 @@
     end
     $fclose(fd);
     $readmemh(path, commands);
-    u_check.load({"tests/cases/", name, ".pages.hex"});
+    u_check.load({case_folder(), name, ".pages.hex"});
     loaded_case = name;
     copy_end = -1;
     case_writes_consumer = 0;
@@ -922,6 +987,7 @@
   task automatic test_workload();
     test_plain("workload", 0, 2, 4);
     if (!page_cycles_done) fail("workload case printed no page_cycles figure");
+    attributes_used("workload", 0);
   endtask
 
   // The page's data burst is held at the address until the column stream and
@@ -968,6 +1034,7 @@
         error_may = 0;
       end
     end
+    attributes_used("random", 1);
   endtask
 
   task automatic test_errors();
@@ -988,8 +1055,16 @@
       error_must[4] = 1;
       reg_expect(REG_SCHEMA, schema_raw, 32'hFFFF_FFFF);
       reg_expect(REG_ERROR, 32'h10, 32'h10);
-      u_ring.access(0, 8'h12, 0, status, data);
-      if (status != 2'd3) fail($sformatf("read of register 12 answered with status %0d", status));
+
+      // AXI_ATTR WRITTEN WITH ENABLE SET
+      reg_write(REG_ERROR, 32'h10);
+      reg_expect(REG_ERROR, 32'h0, 32'h10);
+      reg_write(REG_AXI_ATTR, attr_raw ^ 32'h7F);
+      reg_expect(REG_AXI_ATTR, {25'd0, attr_raw[6:0]}, 32'hFFFF_FFFF);
+      reg_expect(REG_ERROR, 32'h10, 32'h10);
+
+      u_ring.access(0, REG_UNLISTED, 0, status, data);
+      if (status != 2'd3) fail($sformatf("read of register %h answered with status %0d", REG_UNLISTED, status));
       u_ring.access(1, 8'h7F, 32'h1234, status, data);
       if (status != 2'd3) fail($sformatf("write of register 7F answered with status %0d", status));
       u_ring.acquire();
@@ -1003,6 +1078,7 @@
       if (second != 2'd1)
         fail($sformatf("second request while one is outstanding answered with status %0d", second));
     end
+    errors_busy_lock();
     while (case_running) @(negedge clk_core);
     if (u_axi.errors_given != 2)
       fail($sformatf("%0d of 2 error responses given, the case is too short", u_axi.errors_given));
@@ -1015,12 +1091,40 @@
     error_must = 0;
   endtask
 
+  // With a data burst held at its address, the host clears ENABLE, so that only
+  // BUSY locks AXI_ATTR. The ring is held, so that no write of the case comes between.
+  task automatic errors_busy_lock();
+    bit [1:0] status;
+    bit [31:0] data;
+    clear_trap();
+    u_axi.trap_mode = 1;
+    u_axi.trap_page = u_axi.headers_written + 1;
+    wait_trap("a data burst held with ENABLE clear");
+    if (!case_running) return;
+    u_ring.acquire();
+    u_ring.transact(1, REG_CTRL, 32'h0, status, data);
+    u_ring.transact(1, REG_ERROR, 32'h10, status, data);
+    u_ring.transact(0, REG_STATUS, 32'h0, status, data);
+    if (data[0] != 1'b1) fail($sformatf("STATUS %h with a data burst held, BUSY expected", data));
+    u_ring.transact(1, REG_AXI_ATTR, attr_raw ^ 32'h2A, status, data);
+    if (status != 2'd0) fail($sformatf("write of AXI_ATTR with BUSY set answered with status %0d", status));
+    u_ring.transact(0, REG_AXI_ATTR, 32'h0, status, data);
+    if (data != {25'd0, attr_raw[6:0]})
+      fail($sformatf("AXI_ATTR reads %h after a write with BUSY set, expected %h", data, attr_raw[6:0]));
+    u_ring.transact(0, REG_ERROR, 32'h0, status, data);
+    if (!data[4]) fail($sformatf("ERROR %h after a write of AXI_ATTR with BUSY set, LOCKED expected", data));
+    u_ring.transact(1, REG_CTRL, 32'h1, status, data);
+    u_ring.release_lock();
+    u_axi.trap_release = 1;
+  endtask
+
   task automatic test_mbist();
     bit [31:0] value;
     int polls;
     power_up();
     set_fabric(1, 1, 6);
     reg_expect(REG_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF);
+    set_attributes(32'h3A);
     longest_ready_low = 0;
     reg_write(REG_MBIST_CTRL, 32'h1);
     u_col.push_hold();
@@ -1038,6 +1142,7 @@
       fail($sformatf("col_ready low for %0d cycles around MBIST", longest_ready_low));
     $display("MBIST held col_ready low for %0d cycles", longest_ready_low);
     reg_expect(REG_STATUS, 32'h01, 32'h21);
+    reg_expect(REG_AXI_ATTR, 32'h3A, 32'hFFFF_FFFF);
     quiet_core_reset();
     host_restart();
     u_col.clear_prediction();
@@ -1123,11 +1228,15 @@
       rst_ring_n = 1;
       r_edge = u_ring.edge_count + 1;
       u_ring.force_slot_edge = r_edge + 3;
-      u_ring.transact(0, REG_ID, 0, status, data);
+      u_ring.transact(0, REG_AXI_ATTR, 0, status, data);
       if (u_ring.request_edge != r_edge + 3)
         fail($sformatf("request sent at ring edge R+%0d, not R+3", u_ring.request_edge - r_edge));
+      if (status != 2'd0 || data != {25'd0, attr_raw[6:0]} || attr_raw[6:0] == 7'h03)
+        fail($sformatf("AXI_ATTR read at R+3 of a ring reset: status %0d data %h, written %h", status, data,
+                       attr_raw));
+      u_ring.transact(0, REG_ID, 0, status, data);
       if (status != 2'd0 || data != ID_VALUE)
-        fail($sformatf("request at R+3 of a ring reset: status %0d data %h", status, data));
+        fail($sformatf("ID read after a ring reset: status %0d data %h", status, data));
       u_ring.release_lock();
       if (case_running && u_col.beats_accepted == beats_before && u_axi_mon.w_handshakes == writes_before)
         fail("writer traffic stopped during the ring reset");
@@ -1156,6 +1265,7 @@
     core_cycles(20);
     rst_cold_n = 1;
     clear_trap();
+    first_attr_read("a cold reset");
     core_cycles(200);
     if (!u_axi_mon.quiet()) fail("AXI master not idle after a cold reset");
     host_restart();
@@ -1241,11 +1351,14 @@
       longint a_edge;
       bit [1:0] status;
       bit [31:0] data;
+      bit [6:0] held;
       clear_trap();
       u_axi.trap_mode = 1;
       u_axi.trap_page = 1;
       launch_case("reset_traffic");
       wait_trap("an address under back-pressure");
+      held = attr_raw[6:0];
+      if (held == 7'h03) fail("the case left AXI_ATTR at its reset value");
       hold_ring();
       core_cycles(3);
       rst_core_n = 0;
@@ -1256,15 +1369,27 @@
       u_col.abort_offer();
       u_axi_mon.drain_t = 100000;
       ring_cycles(8);
-      u_ring.access(0, REG_ID, 0, status, data);
+      u_ring.access(0, REG_AXI_ATTR, 0, status, data);
       if (status != 2'd2)
         fail($sformatf("register read with the core in reset answered with status %0d", status));
       @(negedge clk_core);
       rst_core_n = 1;
+      first_attr_read("a core reset in a drain");
       core_cycles(40);
       if (!axi_awvalid) fail("pending address dropped in the drain");
-      reg_expect(REG_STATUS, 32'h02, 32'h02);
+      if (axi_awcache != u_axi_mon.expected_cache() || axi_awprot != held[6:4])
+        fail($sformatf("address held by the drain carries cache %b prot %b, loaded with AXI_ATTR %h", axi_awcache,
+                       axi_awprot, held));
+      reg_expect(REG_STATUS, 32'h03, 32'h03);
       reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF);
+
+      // AXI_ATTR LOCKED BY THE DRAIN
+      reg_write(REG_AXI_ATTR, 32'h7E);
+      reg_expect(REG_AXI_ATTR, 32'h3, 32'hFFFF_FFFF);
+      reg_expect(REG_ERROR, 32'h10, 32'h10);
+      reg_write(REG_ERROR, 32'h10);
+      if (!axi_awvalid || axi_awcache != u_axi_mon.expected_cache() || axi_awprot != held[6:4])
+        fail("address held by the drain changed after AXI_ATTR was written");
       u_axi.trap_release = 1;
       wait_quiet(20000);
       reg_expect(REG_STATUS, 32'h0, 32'h02);
@@ -1312,6 +1437,7 @@
     reg_expect(REG_DROPPED, 32'h0, 32'hFFFF_FFFF);
     reg_expect(REG_MBIST_CTRL, 32'h0, 32'hFFFF_FFFF);
     reg_expect(REG_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF);
+    reg_expect(REG_AXI_ATTR, 32'h3, 32'hFFFF_FFFF);
     if (u_axi.headers_written != 0) fail("the part page got a header");
 
     // CLEAN RUN
@@ -1337,8 +1463,14 @@
       "idle":        test_idle();
       "quarter":     test_plain("quarter", 0, 2, 4);
       "random":      test_random();
-      "limits":      test_plain("limits", 1, 1, 6);
-      "pages":       test_plain("pages", 1, 1, 6);
+      "limits": begin
+        test_plain("limits", 1, 1, 6);
+        attributes_used("limits", 1);
+      end
+      "pages": begin
+        test_plain("pages", 1, 1, 6);
+        attributes_used("pages", 0);
+      end
       "errors":      test_errors();
       "mbist":       test_mbist();
       "core_reset":  test_core_reset();
diff -ruN a/tb/spw_tb_axi_monitor.sv b/tb/spw_tb_axi_monitor.sv
--- a/tb/spw_tb_axi_monitor.sv
+++ b/tb/spw_tb_axi_monitor.sv
@@ -35,6 +35,7 @@
   int drain_t;            // slowest handshake the fabric promises during a drain
   bit expect_ready_r3;
   int reset_edges;        // edges from A or R to the logic's reset: 3, or 1 with scan_mode
+  bit [6:0] attributes;   // AXI_ATTR as the host last wrote it
 
   // STATE
   longint  edge_count;
@@ -51,11 +52,15 @@
   bit      prev_wready;
   logic [39:0]  prev_awaddr;
   logic [7:0]   prev_awlen;
+  logic [3:0]   prev_awcache;
+  logic [2:0]   prev_awprot;
   logic [127:0] prev_wdata;
   logic [15:0]  prev_wstrb;
   logic         prev_wlast;
   int      aw_handshakes;
   int      w_handshakes;
+  int      programmed_offers;
+  int      reserved_offers;
   int      failures;
 
   initial begin
@@ -64,6 +69,7 @@
     drain_t = 0;
     expect_ready_r3 = 1;
     reset_edges = 3;
+    attributes = 7'h03;
     edge_count = 0;
     core_a = -100;
     core_r = -100;
@@ -77,11 +83,15 @@
     prev_wready = 0;
     prev_awaddr = 0;
     prev_awlen = 0;
+    prev_awcache = 0;
+    prev_awprot = 0;
     prev_wdata = 0;
     prev_wstrb = 0;
     prev_wlast = 0;
     aw_handshakes = 0;
     w_handshakes = 0;
+    programmed_offers = 0;
+    reserved_offers = 0;
     failures = 0;
   end
 
@@ -94,6 +104,10 @@
     return flights.size() == 0 && !awvalid && !wvalid;
   endfunction
 
+  function automatic bit [3:0] expected_cache();
+    return attributes[1] ? attributes[3:0] : {2'b00, attributes[1:0]};
+  endfunction
+
   function automatic bit cold_window();
     return cold_low || edge_count <= cold_r + 3;
   endfunction
@@ -157,6 +171,9 @@
           fail("AWVALID dropped before AWREADY");
         if (aw_held && awvalid && (awaddr != prev_awaddr || awlen != prev_awlen))
           fail($sformatf("AW payload changed while waiting (%h/%0d to %h/%0d)", prev_awaddr, prev_awlen, awaddr, awlen));
+        if (aw_held && awvalid && (awcache != prev_awcache || awprot != prev_awprot))
+          fail($sformatf("AW attributes changed while waiting (cache %b prot %b to cache %b prot %b)",
+                         prev_awcache, prev_awprot, awcache, awprot));
         if (w_held && !wvalid)
           fail("WVALID dropped before WREADY");
         if (w_held && wvalid && (wdata != prev_wdata || wstrb != prev_wstrb || wlast != prev_wlast))
@@ -165,9 +182,13 @@
 
       // ADDRESS RULES
       if (awvalid && !aw_held) begin
-        if (awid != 0 || awsize != 3'd4 || awburst != 2'b01 || awlock != 0 || awprot != 0 || awcache != 4'b0011)
-          fail($sformatf("AW attributes id=%0d size=%0d burst=%0d lock=%0d cache=%b prot=%0d",
-                         awid, awsize, awburst, awlock, awcache, awprot));
+        if (awid != 0 || awsize != 3'd4 || awburst != 2'b01 || awlock != 0)
+          fail($sformatf("AW attributes id=%0d size=%0d burst=%0d lock=%0d", awid, awsize, awburst, awlock));
+        if (awcache != expected_cache() || awprot != attributes[6:4])
+          fail($sformatf("burst at %h carries cache %b prot %b, AXI_ATTR %h gives cache %b prot %b",
+                         awaddr, awcache, awprot, attributes, expected_cache(), attributes[6:4]));
+        if (attributes != 7'h03) programmed_offers++;
+        if (!attributes[1] && attributes[3:2] != 0) reserved_offers++;
         if (awlen > 15)
           fail($sformatf("awlen %0d above 15", awlen));
         if (awaddr[3:0] != 0)
@@ -250,6 +271,8 @@
     prev_wready = wready;
     prev_awaddr = awaddr;
     prev_awlen = awlen;
+    prev_awcache = awcache;
+    prev_awprot = awprot;
     prev_wdata = wdata;
     prev_wstrb = wstrb;
     prev_wlast = wlast;
