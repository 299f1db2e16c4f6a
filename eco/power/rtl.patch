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
@@ -69,7 +69,9 @@
   reg  [3:0]  skip;              // bytes of the next selected group already covered
   reg         fill_q;
   reg         win_read_q;
-  reg  [3:0]  copy_read_q;
+  reg  [3:0]  copy_read_q;       // copies asked for a read at the last edge
+  reg  [3:0]  copy_got_q;        // copies read at the last edge
+  reg         adv_q;             // the last edge was an advance
   reg         dec_valid_q;
   reg         busy_q;
   reg         active_q;
@@ -145,7 +147,7 @@
   reg  [3:0]     c5_head_read;
   reg  [11:0]    c5_chain [0:3];
   reg  [3:0]     c5_chain_read;
-  reg  [127:0]   word [0:3];       // page-buffer word of the lane's last read
+  wire [127:0]   word [0:3];       // page-buffer word of the lane's last fetch
 
   // C6: chain compare
   reg            c6_valid;
@@ -170,6 +172,23 @@
   reg  [47:0]    c7_chain_off;
   reg  [3:0]     c7_head_stop;     // the byte after the compared bytes differs
   reg  [3:0]     c7_chain_stop;
+
+  // PAGE-BUFFER FETCH AND SHARING (see PAGE-BUFFER READ SHARING)
+  reg  [3:0]  head_fetch;        // a head candidate that can make a match
+  reg  [3:0]  chain_take;        // a granted chain fetch that can make a match
+  reg  [3:0]  lane_need;
+  reg  [7:0]  lane_addr [0:3];
+  reg  [3:0]  lane_first;        // the lowest lane that wants its word
+  reg  [1:0]  lane_src  [0:3];   // the copy whose output the lane takes
+  reg  [3:0]  lane_read;         // the lane reads its own copy
+  reg  [3:0]  copy_ask;          // reads asked for as the copy priority grants them
+  reg  [3:0]  lane_use_q;
+  reg  [1:0]  lane_src_q [0:3];
+  reg  [7:0]  out_word [0:3];    // the word that each copy's output holds
+  reg  [3:0]  out_ok;
+  reg         held_found;
+  reg  [1:0]  held_copy;
+  reg         same_found;
 
   // ADVANCE
 
@@ -284,6 +303,7 @@
   reg  [6:0] lead_row;
 
   wire c2_insert = c2_valid && (highest_none || (c2_group > highest));
+  reg  [3:0] bank_need;          // a granted lane of the bank takes the bank's word
 
   // The lowest hashed lane of a bank picks its row, and lanes of that row share the read.
   always @* begin
@@ -328,6 +348,16 @@
           prev_lane[k] = j[1:0];
         end
       end
+    end
+  end
+
+  // A bank whose granted lanes all take their value from the forwarding is not read.
+  always @* begin
+    for (k = 0; k < 4; k = k + 1) begin
+      bank_need[k] = 1'b0;
+      for (j = 0; j < 4; j = j + 1)
+        if (grant[j] && (c2_hash[j][1:0] == k[1:0]) && !same_hit[j] && !prev_hit[j])
+          bank_need[k] = 1'b1;
     end
   end
 
@@ -458,7 +488,7 @@
     c4_bytes       <= c3_bytes;
     c4_avail       <= c3_avail;
     c4_last        <= c3_last;
-    c4_head_read   <= head_cand;
+    c4_head_read   <= head_fetch;
     c4_chain_grant <= chain_grant;
     c4_chain_read  <= chain_read;
   end
@@ -502,7 +532,7 @@
     c5_avail      <= c4_avail;
     c5_last       <= c4_last;
     c5_head_read  <= c4_head_read;
-    c5_chain_read <= chain_fetch;
+    c5_chain_read <= chain_take;
   end
 
   generate
@@ -516,19 +546,32 @@
 
   // PAGE-BUFFER READ DATA
 
-  // A read is issued only in an advancing cycle and its data arrives in the next.
-  // If that cycle is frozen the data is held in capture, since a page-buffer write
-  // may take the copy before the pipeline moves on.
+  // A fetch is issued only in an advancing cycle and its word is taken at the next advance.
+  // At the edge after the fetch the copy's output holds the word. If that cycle is frozen
+  // the word is held in capture, since a page-buffer write may take the copy before the
+  // pipeline moves on. A lane takes its word from the copy that its source names, its own
+  // or another copy that holds the same word (PAGE-BUFFER READ SHARING below).
   wire [127:0] capture [0:3];
+  wire [127:0] copy_word [0:3];
+  reg  [3:0]   copy_used;        // copies that a lane of the last advance takes its word from
+
+  always @* begin
+    copy_used = 4'd0;
+    for (k = 0; k < 4; k = k + 1)
+      if (lane_use_q[k])
+        copy_used[lane_src_q[k]] = 1'b1;
+  end
 
   generate
     for (i = 0; i < 4; i = i + 1) begin : g_word
       wire        cap_clk;
+      wire        word_clk;
       reg [127:0] held;
+      reg [127:0] fetched;
 
       spw_clock_gate u_cg_cap (
         .clk     (clk),
-        .en      ((copy_read_q[i] & ~adv) | rst),
+        .en      (((copy_got_q[i] | (adv_q & copy_used[i])) & ~adv) | rst),
         .test_en (scan_en),
         .gclk    (cap_clk)
       );
@@ -536,28 +579,41 @@
       always @(posedge cap_clk)
         held <= copy_rdata[i];
 
-      assign capture[i] = held;
-
-      always @(posedge pipe_clk)
-        word[i] <= copy_read_q[i] ? copy_rdata[i] : capture[i];
+      assign capture[i]   = held;
+      assign copy_word[i] = adv_q ? copy_rdata[i] : held;
+
+      // The word is loaded only for a lane that fetched one.
+      spw_clock_gate u_cg_word (
+        .clk     (clk),
+        .en      ((adv & lane_use_q[i]) | rst),
+        .test_en (scan_en),
+        .gclk    (word_clk)
+      );
+
+      always @(posedge word_clk)
+        fetched <= copy_word[lane_src_q[i]];
+
+      assign word[i] = fetched;
     end
   endgenerate
 
   // C5 AND C6: COMPARE LANES
 
   // The lane's word holds the head candidate of C5 or the chain candidate of C6,
-  // never both, so one comparator serves both.
+  // never both, so one comparator serves both. A lane with neither compares zeros.
   wire [4:0] lane_len [0:3];
   wire [3:0] lane_stop;
 
   generate
     for (i = 0; i < 4; i = i + 1) begin : g_lane
-      wire            use_head = c5_head_read[i];
-      wire [4:0]      avail    = use_head ? c5_avail : c6_avail;
-      wire [4:0]      room     = avail - i;
-      wire [4:0]      limit    = (room > CB[4:0]) ? CB[4:0] : room;
-      wire [8*CB-1:0] scanned  = use_head ? c5_bytes[8*i +: 8*CB] : c6_bytes[8*i +: 8*CB];
-      wire [3:0]      shift    = use_head ? c5_head[i][3:0] : c6_chain[i][3:0];
+      wire            use_head  = c5_head_read[i];
+      wire            use_chain = c6_chain_read[i];
+      wire [4:0]      avail     = use_head ? c5_avail : c6_avail;
+      wire [4:0]      room      = avail - i;
+      wire [4:0]      limit     = (room > CB[4:0]) ? CB[4:0] : room;
+      wire [8*CB-1:0] scanned   = ({8*CB{use_head}} & c5_bytes[8*i +: 8*CB]) |
+                                  ({8*CB{use_chain}} & c6_bytes[8*i +: 8*CB]);
+      wire [3:0]      shift     = ({4{use_head}} & c5_head[i][3:0]) | ({4{use_chain}} & c6_chain[i][3:0]);
 
       spw_lz_compare #(
         .COMPARE_BYTES (CB),
@@ -576,7 +632,8 @@
       // extension would add nothing and still restart the front end.
       wire [4:0] next_at      = {1'b0, shift} + CB[4:0];
       wire [7:0] next_word    = word[i][{next_at[3:0], 3'b000} +: 8];
-      wire [7:0] next_scanned = use_head ? c5_bytes[8*(i + CB) +: 8] : c6_bytes[8*(i + CB) +: 8];
+      wire [7:0] next_scanned = ({8{use_head}} & c5_bytes[8*(i + CB) +: 8]) |
+                                ({8{use_chain}} & c6_bytes[8*(i + CB) +: 8]);
 
       assign lane_stop[i] = !next_at[4] && (room > CB[4:0]) && (next_word != next_scanned);
 
@@ -853,6 +910,8 @@
       fill_q       <= 1'b0;
       win_read_q   <= 1'b0;
       copy_read_q  <= 4'd0;
+      copy_got_q   <= 4'd0;
+      adv_q        <= 1'b0;
       next_group   <= 11'd0;
       win_word     <= 8'd0;
       highest      <= 10'd0;
@@ -862,7 +921,9 @@
       gap_count   <= (state == ST_GAP) && !gap_count;
       fill_q      <= fill_issue;
       win_read_q  <= adv && window_read;
-      copy_read_q <= {copy_ce[3], copy_ce[2], copy_ce[1], copy_ce[0]} & ~{4{pb_wr_valid}};
+      copy_read_q <= {copy_ask[3], copy_ask[2], copy_ask[1], copy_ask[0]} & ~{4{pb_wr_valid}};
+      copy_got_q  <= {copy_ce[3], copy_ce[2], copy_ce[1], copy_ce[0]} & ~{4{pb_wr_valid}};
+      adv_q       <= adv;
 
       if (pg_release)
         page_tag <= (page_tag == 4'd14) ? 4'd0 : page_tag + 4'd1;
@@ -928,39 +989,149 @@
 
   // MEMORY REQUESTS
 
+  // PAGE-BUFFER READ SHARING
+  // A lane fetches a word for its head candidate or, failing that, for the chain candidate of the
+  // group before, as the copy priority grants (Plover-SPW specification, Compressor, C4). The
+  // fetch is dropped where it cannot make a match: the compare takes at most 16 - c mod 16 bytes
+  // of the word, so a candidate with c mod 16 above 12 never reaches four bytes. A fetched word
+  // is read only where no copy already holds it: the lowest lane that wants a word reads it on
+  // its own copy unless its own copy, or another copy that serves no other word in this cycle,
+  // still holds that word from its last read; a higher lane that wants the same word takes it
+  // from the same copy. A copy holds the word of its last read until any page-buffer write,
+  // MBIST or a reset. The window word, a refill and an extension step are read as before.
+  wire copy_free_3 = !window_read;
+
+  always @* begin
+    for (k = 0; k < 4; k = k + 1) begin
+      head_fetch[k] = head_cand[k] && (head_value[k][3:0] <= 4'd12);
+      chain_take[k] = chain_fetch[k] && (chain_value[k][3:0] <= 4'd12);
+      lane_need[k]  = head_fetch[k] || chain_take[k];
+      lane_addr[k]  = head_cand[k] ? head_value[k][11:4] : chain_value[k][11:4];
+    end
+
+    for (k = 0; k < 4; k = k + 1) begin
+      // An earlier lane that wants the same word
+      same_found = 1'b0;
+      for (j = 0; j < 4; j = j + 1)
+        if (j < k && lane_need[j] && (lane_addr[j] == lane_addr[k]))
+          same_found = 1'b1;
+      lane_first[k] = lane_need[k] && !same_found;
+
+      // A copy that holds the word: the lane's own first, then the lowest free one. A copy is free
+      // when no lane wants a different word from it and it makes no window read.
+      held_found = out_ok[k] && (out_word[k] == lane_addr[k]);
+      held_copy  = k[1:0];
+      for (j = 3; j >= 0; j = j - 1) begin
+        if (!(out_ok[k] && (out_word[k] == lane_addr[k])) && out_ok[j] && (out_word[j] == lane_addr[k]) &&
+            (!lane_need[j] || (lane_addr[j] == lane_addr[k])) && (j != 3 || copy_free_3)) begin
+          held_found = 1'b1;
+          held_copy  = j[1:0];
+        end
+      end
+      lane_read[k] = lane_first[k] && !held_found;
+      lane_src[k]  = held_copy;
+    end
+
+    // A higher lane takes the source of the lowest lane with its word.
+    for (k = 0; k < 4; k = k + 1) begin
+      for (j = 0; j < 4; j = j + 1) begin
+        if (j < k && lane_first[j] && lane_need[k] && (lane_addr[j] == lane_addr[k]))
+          lane_src[k] = lane_src[j];
+      end
+    end
+  end
+
+  always @(posedge pipe_clk) begin
+    if (abort) begin
+      lane_use_q <= 4'd0;
+    end else begin
+      lane_use_q <= lane_need;
+    end
+  end
+
+  generate
+    for (i = 0; i < 4; i = i + 1) begin : g_src
+      always @(posedge pipe_clk)
+        lane_src_q[i] <= lane_src[i];
+    end
+  endgenerate
+
   // Page-buffer copies: the row assembler's write takes all four and freezes the rest.
   always @* begin
     for (k = 0; k < 4; k = k + 1) begin
+      copy_ask[k]  = 1'b0;
       copy_ce[k]   = 1'b0;
       copy_addr[k] = pb_wr_addr;
       if (pb_wr_valid) begin
-        copy_ce[k] = 1'b1;
+        copy_ask[k] = 1'b1;
+        copy_ce[k]  = 1'b1;
       end else if (fill_issue && k < 3) begin
+        copy_ask[k]  = 1'b1;
         copy_ce[k]   = 1'b1;
         copy_addr[k] = win_word + k[7:0];
       end else if (ext_issue) begin
+        copy_ask[k]  = 1'b1;
         copy_ce[k]   = 1'b1;
         copy_addr[k] = (k < 2 ? ext_word_a : ext_word_b) + {7'd0, k[0]};
       end else if (adv) begin
         if (k == 3 && window_read) begin
+          copy_ask[k]  = 1'b1;
           copy_ce[k]   = 1'b1;
           copy_addr[k] = win_word2;
         end else if (head_cand[k]) begin
-          copy_ce[k]   = 1'b1;
+          copy_ask[k]  = 1'b1;
+          copy_ce[k]   = lane_read[k];
           copy_addr[k] = head_value[k][11:4];
         end else if (chain_fetch[k]) begin
-          copy_ce[k]   = 1'b1;
+          copy_ask[k]  = 1'b1;
+          copy_ce[k]   = lane_read[k];
           copy_addr[k] = chain_value[k][11:4];
         end
       end
     end
   end
 
-  // Head banks: a frozen cycle reads the held group's rows again, so the data is
-  // fresh whenever the pipeline moves on.
+  // The word on each copy's output. Any write to the page buffer, MBIST and a reset leave it
+  // unknown. The copies run on the free clock, so this record does too.
+  wire copy_any = copy_ce[0] | copy_ce[1] | copy_ce[2] | copy_ce[3];
+  wire out_clk;
+
+  spw_clock_gate u_cg_out (
+    .clk     (clk_free),
+    .en      (copy_any | mb_sel | rst),
+    .test_en (scan_en),
+    .gclk    (out_clk)
+  );
+
+  always @(posedge out_clk) begin
+    for (k = 0; k < 4; k = k + 1) begin
+      if (rst || mb_sel || pb_wr_valid) begin
+        out_ok[k] <= 1'b0;
+      end else if (copy_ce[k]) begin
+        out_ok[k]   <= 1'b1;
+        out_word[k] <= copy_addr[k];
+      end
+    end
+  end
+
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
+        head_stale[k] <= adv && own_write && c3_bank_read[k] && c2_valid && bank_need[k] &&
+                         (bank_row[k] == c3_bank_row[k]);
+    end
+  end
+
   always @* begin
     for (k = 0; k < 4; k = k + 1) begin
-      head_ren[k]   = adv ? (c2_valid && bank_read[k]) : (c3_valid && c3_bank_read[k]);
+      head_ren[k]   = adv ? (c2_valid && bank_need[k]) : (c3_valid && c3_bank_read[k] && head_stale[k]);
       head_raddr[k] = adv ? bank_row[k] : c3_bank_row[k];
       head_wen[k]   = 1'b0;
       head_waddr[k] = c3_bank_row[k];
@@ -977,12 +1148,12 @@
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
