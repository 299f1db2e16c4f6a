--- a/rtl/spw_rf_128x64.v
+++ b/rtl/spw_rf_128x64.v
@@ -1,4 +1,4 @@
-// 128x64 register-file wrapper with its own clock gate and MBIST port.
+// 128x64 register-file wrapper with a clock gate on each clock pin and an MBIST port.
 module spw_rf_128x64 (
   input  wire        clk,
   input  wire        rst,
@@ -31,23 +31,33 @@
   wire [63:0] mem_wdata = mb_sel ? {64{mb_wbit}} : wdata;
   wire [63:0] mem_wmask = mb_sel ? {64{1'b1}} : wmask;
 
-  // CLOCK GATE
-  wire gclk;
+  // CLOCK GATES
+  // The two clocks of a bank may arrive in either order. A read of a row written at the same edge
+  // then returns the old or the new word, and the compressor's forwarding replaces that word.
+  wire rclk;
+  wire wclk;
 
-  spw_clock_gate u_cg (
+  spw_clock_gate u_cg_read (
     .clk     (clk),
-    .en      (mem_ren | mem_wen | mb_sel | rst),
+    .en      (mem_ren | mb_sel | rst),
     .test_en (scan_en),
-    .gclk    (gclk)
+    .gclk    (rclk)
+  );
+
+  spw_clock_gate u_cg_write (
+    .clk     (clk),
+    .en      (mem_wen | mb_sel | rst),
+    .test_en (scan_en),
+    .gclk    (wclk)
   );
 
   // MACRO
   fakeregfile_128x64 u_mem (
-    .rclk      (gclk),
+    .rclk      (rclk),
     .ren_in    (mem_ren),
     .raddr_in  (mem_raddr),
     .rdata_out (rdata),
-    .wclk      (gclk),
+    .wclk      (wclk),
     .wen_in    (mem_wen),
     .waddr_in  (mem_waddr),
     .wdata_in  (mem_wdata),
@@ -59,7 +69,7 @@
   reg read_q;
   reg fail_q;
 
-  always @(posedge gclk) begin
+  always @(posedge rclk) begin
     if (rst) begin
       read_q <= 1'b0;
       fail_q <= 1'b0;
--- a/rtl/spw_lz.v
+++ b/rtl/spw_lz.v
@@ -956,11 +956,24 @@
     end
   end
 
-  // Head banks: a frozen cycle reads the held group's rows again, so the data is
-  // fresh whenever the pipeline moves on.
+  // Head banks: a frozen cycle reads the held group's row again only where the advance
+  // before it wrote that row, so that the macro's output holds the written word for the rest
+  // of the freeze. No other write reaches a head bank while the pipeline is frozen.
+  reg  [3:0] head_stale;
+
+  always @(posedge clk) begin
+    for (k = 0; k < 4; k = k + 1) begin
+      if (abort)
+        head_stale[k] <= 1'b0;
+      else
+        head_stale[k] <= adv && own_write && c3_bank_read[k] && c2_valid && bank_read[k] &&
+                         (bank_row[k] == c3_bank_row[k]);
+    end
+  end
+
   always @* begin
     for (k = 0; k < 4; k = k + 1) begin
-      head_ren[k]   = adv ? (c2_valid && bank_read[k]) : (c3_valid && c3_bank_read[k]);
+      head_ren[k]   = adv ? (c2_valid && bank_read[k]) : (c3_valid && c3_bank_read[k] && head_stale[k]);
       head_raddr[k] = adv ? bank_row[k] : c3_bank_row[k];
       head_wen[k]   = 1'b0;
       head_waddr[k] = c3_bank_row[k];
@@ -977,12 +990,12 @@
     end
   end
 
-  // Chain banks: likewise read again while frozen.
+  // Chain banks: read only in an advancing cycle. A group never reads the bank that its own
+  // insertion writes, so a frozen cycle finds the held group's words still on the outputs.
   always @* begin
     for (k = 0; k < 4; k = k + 1) begin
       chain_we[k]   = adv && own_write && (own_bank == k[1:0]);
-      chain_ce[k]   = chain_we[k] ||
-                      (adv ? chain_read[k] : (c4_valid && c4_chain_read[k]));
+      chain_ce[k]   = chain_we[k] || (adv && chain_read[k]);
       chain_addr[k] = chain_we[k] ? c3_group[9:2] :
                       adv ? chain_row[k] : c4_chain_row[k];
     end
