diff -ruN a/rtl/plover_spw.v b/rtl/plover_spw.v
--- a/rtl/plover_spw.v
+++ b/rtl/plover_spw.v
@@ -156,6 +156,8 @@
   wire [8:0]   cfg_slots;
   wire [15:0]  cfg_consumer;
   wire [15:0]  cfg_idle_limit;
+  wire [3:0]   cfg_awcache;
+  wire [2:0]   cfg_awprot;
   wire         flush_req;
   wire         mbist_start;
   wire [15:0]  producer;
@@ -455,6 +457,8 @@
     .cfg_base       (cfg_base),
     .cfg_slots      (cfg_slots),
     .cfg_consumer   (cfg_consumer),
+    .cfg_awcache    (cfg_awcache),
+    .cfg_awprot     (cfg_awprot),
     .pg_closed      (pg_closed),
     .flush_mark     (flush_mark),
     .producer       (producer),
@@ -485,6 +489,8 @@
     .cfg_slots       (cfg_slots),
     .cfg_consumer    (cfg_consumer),
     .cfg_idle_limit  (cfg_idle_limit),
+    .cfg_awcache     (cfg_awcache),
+    .cfg_awprot      (cfg_awprot),
     .flush_req       (flush_req),
     .mbist_start     (mbist_start),
     .producer        (producer),
diff -ruN a/rtl/spw_axi_wr.v b/rtl/spw_axi_wr.v
--- a/rtl/spw_axi_wr.v
+++ b/rtl/spw_axi_wr.v
@@ -48,6 +48,8 @@
   input  wire [39:13] cfg_base,
   input  wire [8:0]   cfg_slots,
   input  wire [15:0]  cfg_consumer,
+  input  wire [3:0]   cfg_awcache,
+  input  wire [2:0]   cfg_awprot,
 
   // Page events
   input  wire         pg_closed,
@@ -137,6 +139,8 @@
   reg  [35:0] aw_addr_q;
   reg  [2:0]  aw_len_q;
   reg         aw_header_q;
+  reg  [3:0]  aw_cache_q;
+  reg  [2:0]  aw_prot_q;
   wire        aw_clk;
   wire        aw_take = aw_valid_q & axi_awready;
 
@@ -153,6 +157,8 @@
     aw_addr_q   <= head_issue ? {slot_base_q, 9'd0} : {slot_base_q, beat_off_q};
     aw_len_q    <= head_issue ? 3'd0 : burst_beats[2:0] - 3'd1;
     aw_header_q <= head_issue;
+    aw_cache_q  <= cfg_awcache;
+    aw_prot_q   <= cfg_awprot;
   end
 
   // DATA CHANNEL
@@ -404,8 +410,8 @@
   assign axi_awsize  = 3'd4;
   assign axi_awburst = 2'b01;
   assign axi_awlock  = 1'b0;
-  assign axi_awcache = 4'b0011;
-  assign axi_awprot  = 3'd0;
+  assign axi_awcache = aw_cache_q;
+  assign axi_awprot  = aw_prot_q;
   assign axi_awvalid = aw_valid_q;
   assign axi_wvalid  = w_valid_q;
   assign axi_bready  = bready_q;
diff -ruN a/rtl/spw_regs.v b/rtl/spw_regs.v
--- a/rtl/spw_regs.v
+++ b/rtl/spw_regs.v
@@ -22,6 +22,8 @@
   output wire [8:0]   cfg_slots,
   output wire [15:0]  cfg_consumer,
   output wire [15:0]  cfg_idle_limit,
+  output wire [3:0]   cfg_awcache,
+  output wire [2:0]   cfg_awprot,
   output wire         flush_req,
   output reg          mbist_start,
 
@@ -69,6 +71,7 @@
   localparam [7:0] ADDR_DROPPED      = 8'h0F;
   localparam [7:0] ADDR_MBIST_CTRL   = 8'h10;
   localparam [7:0] ADDR_MBIST_STATUS = 8'h11;
+  localparam [7:0] ADDR_AXI_ATTR     = 8'h12;
 
   localparam [31:0] ID_VALUE = 32'h5350_5701;
 
@@ -123,7 +126,8 @@
   wire hit_consumer    = rq_addr == ADDR_CONSUMER;
   wire hit_idle_limit  = rq_addr == ADDR_IDLE_LIMIT;
   wire hit_mbist_ctrl  = rq_addr == ADDR_MBIST_CTRL;
-  wire listed          = rq_addr <= ADDR_MBIST_STATUS;
+  wire hit_axi_attr    = rq_addr == ADDR_AXI_ATTR;
+  wire listed          = rq_addr <= ADDR_AXI_ATTR;
 
   // STATUS LEVELS
   reg enable_q;
@@ -131,7 +135,7 @@
 
   wire status_busy = ~tp_idle | ra_busy | (lz_busy & ~st_init) | pk_busy | ax_busy;
   wire locked      = enable_q | status_busy;
-  wire locked_hit  = hit_schema | hit_coltype0 | hit_coltype1 | hit_coltype2 | hit_coltype3 | hit_base_lo | hit_base_hi | hit_slots;
+  wire locked_hit  = hit_schema | hit_coltype0 | hit_coltype1 | hit_coltype2 | hit_coltype3 | hit_base_lo | hit_base_hi | hit_slots | hit_axi_attr;
 
   wire write_locked   = write & locked_hit & locked;
   wire write_config   = write & ~locked;
@@ -195,6 +199,7 @@
   reg [8:0]  slots_q;
   reg [15:0] consumer_q;
   reg [15:0] idle_limit_q;
+  reg [6:0]  axi_attr_q;    // PROT in 6:4, CACHE in 3:0
 
   always @(posedge clk_cfg) begin
     if (rst) begin
@@ -208,6 +213,7 @@
       slots_q      <= 9'd1;
       consumer_q   <= 16'd0;
       idle_limit_q <= 16'd1024;
+      axi_attr_q   <= 7'h03;
     end else begin
       if (write_config & hit_schema)
         schema_q <= rq_wdata[5:0];
@@ -229,6 +235,8 @@
         consumer_q <= rq_wdata[15:0];
       if (write & hit_idle_limit)
         idle_limit_q <= rq_wdata[15:0];
+      if (write_config & hit_axi_attr)
+        axi_attr_q <= rq_wdata[6:0];
     end
   end
 
@@ -241,6 +249,10 @@
   assign cfg_consumer   = consumer_q;
   assign cfg_idle_limit = idle_limit_q;
 
+  // AXI4 reserves every code with bit 1 clear and bit 2 or 3 set, so bits 3:2 go out as 0 then.
+  assign cfg_awcache    = {axi_attr_q[3:2] & {2{axi_attr_q[1]}}, axi_attr_q[1:0]};
+  assign cfg_awprot     = axi_attr_q[6:4];
+
   // READ DATA
   reg [31:0] read_value;
 
@@ -263,6 +275,7 @@
       ADDR_IDLE_LIMIT:   read_value = {16'd0, idle_limit_q};
       ADDR_DROPPED:      read_value = {16'd0, dropped_q};
       ADDR_MBIST_STATUS: read_value = {2'd0, mbist_fail_mask, 13'd0, mbist_pass, mbist_done, mbist_running};
+      ADDR_AXI_ATTR:     read_value = {25'd0, axi_attr_q};
       default:           read_value = 32'd0;
     endcase
   end
