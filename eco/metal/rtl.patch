--- a/rtl/plover_spw.v
+++ b/rtl/plover_spw.v
@@ -165,6 +165,7 @@
   wire         st_ring_full;
   wire         flush_done_set;
   wire         err_axi;
+  wire         err_stray;
   wire         hclear;
   wire         hclear_busy;
 
@@ -466,6 +467,7 @@
     .st_ring_full   (st_ring_full),
     .flush_done_set (flush_done_set),
     .err_axi        (err_axi),
+    .err_stray      (err_stray),
     .busy           (ax_busy),
     .active         (ax_active)
   );
@@ -506,6 +508,7 @@
     .err_batch       (err_batch),
     .err_column      (err_column),
     .err_axi         (err_axi),
+    .err_stray       (err_stray),
     .drop            (drop),
     .mbist_running   (mbist_running),
     .mbist_done      (mbist_done),
--- a/rtl/spw_axi_wr.v
+++ b/rtl/spw_axi_wr.v
@@ -61,6 +61,7 @@
   output reg          st_ring_full,
   output reg          flush_done_set,
   output reg          err_axi,
+  output wire         err_stray,
   output reg          busy,
   output reg          active
 );
@@ -130,6 +131,12 @@
 
   // CHANNEL IDLE
   wire beat_ready = (rd_ptr_q != open_ptr_q);
+  // A write response with no burst outstanding is a stray: it is not counted, so the count cannot
+  // wrap, and it is reported. A stray in a cold reset is dropped, as the count clears then.
+  wire count_zero = outstanding_q == 3'd0;
+  wire b_counted  = b_fire_q & ~count_zero;
+  assign err_stray = b_fire_q & count_zero & ~cold;
+
   wire chan_idle  = ~aw_valid_q & ~w_valid_q & ~beat_ready & ~header_owed_q & (outstanding_q == 3'd0) & ~b_fire_q;
   wire chan_clear = cold | (halt & chan_idle);
 
@@ -256,7 +263,7 @@
       wr_ptr_q      <= wr_ptr_q + {3'b000, st_take};
       assign_ptr_q  <= assign_ptr_q + (data_issue ? burst_beats : 4'd0);
       rd_ptr_q      <= rd_ptr_q + {3'b000, beat_load};
-      outstanding_q <= outstanding_q + {2'b00, aw_load} - {2'b00, b_fire_q};
+      outstanding_q <= outstanding_q + {2'b00, aw_load} - {2'b00, b_counted};
       if (aw_take & ~aw_header_q) begin
         open_ptr_q <= assign_ptr_q;
       end
--- a/rtl/spw_regs.v
+++ b/rtl/spw_regs.v
@@ -41,6 +41,7 @@
   input  wire         err_batch,
   input  wire         err_column,
   input  wire         err_axi,
+  input  wire         err_stray,
   input  wire         drop,
 
   // MBIST results
@@ -73,7 +74,7 @@
   localparam [7:0] ADDR_MBIST_STATUS = 8'h11;
   localparam [7:0] ADDR_AXI_ATTR     = 8'h12;
 
-  localparam [31:0] ID_VALUE = 32'h5350_5701;
+  localparam [31:0] ID_VALUE = 32'h5350_5703;  // the low byte is the revision
 
   localparam [1:0] STATUS_OK          = 2'd0;
   localparam [1:0] STATUS_BAD_ADDRESS = 2'd3;
@@ -178,6 +179,18 @@
     end
   end
 
+  // STRAY WRITE RESPONSE
+  // Set by a write response with no burst outstanding, which can arrive while this unit's clock is
+  // gated off, so the bit runs on the ungated core clock. A set wins over a clear in the same cycle.
+  reg error_stray_q;
+
+  always @(posedge clk_free) begin
+    if (rst)
+      error_stray_q <= 1'b0;
+    else
+      error_stray_q <= (error_stray_q & ~(write & hit_error & rq_wdata[5])) | err_stray;
+  end
+
   // CONFIGURATION BANK
   // Loaded only by ring writes, so it sits behind a gate of its own.
   wire clk_cfg;
@@ -261,7 +274,7 @@
       ADDR_ID:           read_value = ID_VALUE;
       ADDR_CTRL:         read_value = {31'd0, enable_q};
       ADDR_STATUS:       read_value = {26'd0, mbist_running, st_init, flush_done_q, st_ring_full, st_drain, status_busy};
-      ADDR_ERROR:        read_value = {27'd0, error_q};
+      ADDR_ERROR:        read_value = {26'd0, error_stray_q, error_q};
       ADDR_SCHEMA:       read_value = {26'd0, schema_q};
       ADDR_COLTYPE0:     read_value = coltype0_q;
       ADDR_COLTYPE1:     read_value = coltype1_q;
