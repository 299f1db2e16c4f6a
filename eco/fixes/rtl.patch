--- a/rtl/plover_spw.v
+++ b/rtl/plover_spw.v
@@ -98,6 +98,7 @@
   wire         in_end_batch;
   wire         in_flush;
   wire         flush_fwd;
+  wire         in_flush_held;
 
   wire         rw_valid;
   wire         rw_ready;
@@ -107,6 +108,7 @@
   wire         rw_last;
   wire         rw_flush;
   wire         flush_empty;
+  wire         tp_flush_held;
   wire         tp_idle;
   wire         err_batch;
   wire         err_column;
@@ -124,6 +126,7 @@
   wire         pg_release;
   wire         pg_closed;
   wire         flush_mark;
+  wire         flush_held;
   wire         idle_wake;
 
   // DECISIONS, SEQUENCES AND DESCRIPTORS
@@ -160,6 +163,7 @@
   wire [2:0]   cfg_awprot;
   wire         flush_req;
   wire         mbist_start;
+  wire         mbist_hold;
   wire [15:0]  producer;
   wire         st_drain;
   wire         st_ring_full;
@@ -177,6 +181,7 @@
   wire         rq_ack;
   wire [1:0]   rq_status;
   wire [31:0]  rq_rdata;
+  wire         node_reset;
 
   // MBIST BUS
   wire         mb_sel;
@@ -256,6 +261,7 @@
     .rst            (rst),
     .rst_early      (rst_early),
     .mbist_running  (mbist_running),
+    .mbist_hold     (mbist_hold),
     .scan_en        (scan_en),
     .flush_req      (flush_req),
     .col_valid      (col_valid),
@@ -277,7 +283,8 @@
     .in_end_column  (in_end_column),
     .in_end_batch   (in_end_batch),
     .in_flush       (in_flush),
-    .flush_fwd      (flush_fwd)
+    .flush_fwd      (flush_fwd),
+    .flush_held     (in_flush_held)
   );
 
   spw_transpose u_transpose (
@@ -295,6 +302,7 @@
     .in_end_column (in_end_column),
     .in_end_batch  (in_end_batch),
     .in_flush      (in_flush),
+    .in_flush_held (in_flush_held),
     .cfg_columns   (cfg_columns),
     .cfg_coltype   (cfg_coltype),
     .flush_req     (flush_fwd),
@@ -306,6 +314,7 @@
     .rw_last       (rw_last),
     .rw_flush      (rw_flush),
     .flush_empty   (flush_empty),
+    .flush_held    (tp_flush_held),
     .tp_idle       (tp_idle),
     .err_batch     (err_batch),
     .err_column    (err_column),
@@ -334,6 +343,7 @@
     .rw_last        (rw_last),
     .rw_flush       (rw_flush),
     .flush_empty    (flush_empty),
+    .tp_flush_held  (tp_flush_held),
     .tp_idle        (tp_idle),
     .cfg_columns    (cfg_columns),
     .cfg_idle_limit (cfg_idle_limit),
@@ -348,6 +358,7 @@
     .pg_release     (pg_release),
     .pg_closed      (pg_closed),
     .flush_mark     (flush_mark),
+    .flush_held     (flush_held),
     .idle_wake      (idle_wake),
     .busy           (ra_busy),
     .active         (ra_active)
@@ -495,6 +506,7 @@
     .cfg_awprot      (cfg_awprot),
     .flush_req       (flush_req),
     .mbist_start     (mbist_start),
+    .mbist_hold      (mbist_hold),
     .producer        (producer),
     .tp_idle         (tp_idle),
     .ra_busy         (ra_busy),
@@ -505,11 +517,14 @@
     .st_ring_full    (st_ring_full),
     .st_init         (hclear_busy),
     .flush_done_set  (flush_done_set),
+    .flush_held      (flush_held),
     .err_batch       (err_batch),
     .err_column      (err_column),
     .err_axi         (err_axi),
     .err_stray       (err_stray),
     .drop            (drop),
+    .col_held        (in_valid),
+    .node_reset      (node_reset),
     .mbist_running   (mbist_running),
     .mbist_done      (mbist_done),
     .mbist_pass      (mbist_pass),
@@ -528,6 +543,7 @@
     .ring_out_sop   (ring_out_sop),
     .ring_out_data  (ring_out_data),
     .core_in_reset  (rst),
+    .reset_echo     (node_reset),
     .rq_req         (rq_req),
     .rq_we          (rq_we),
     .rq_addr        (rq_addr),
--- a/rtl/spw_axi_wr.v
+++ b/rtl/spw_axi_wr.v
@@ -95,6 +95,8 @@
   reg  [26:0] slot_base_q;   // address bits 39:13 of the page's slot
   reg  [8:0]  beat_off_q;    // next data beat, counted from the slot base
   reg  [7:0]  slot_q;
+  reg  [8:0]  slot_ring_q;   // SLOTS that slot_q belongs to
+  reg  [5:0]  slot_fold_q;   // sequence bits folded into slot_q, 32 when done
   reg  [31:0] seq_q;
   reg         page_err_q;
   reg         header_valid_q;
@@ -126,8 +128,25 @@
   wire       aw_load     = data_issue | head_issue;
   wire [2:0] burst_last  = assign_ptr_q[2:0] + burst_beats[2:0] - 3'd1;
 
+  // SLOT INDEX
+  // The index steps with each page. Once SLOTS differs from the value that the index was made for,
+  // the index is made again as seq_q mod SLOTS, one sequence bit a cycle from the top, and no page
+  // starts until all 32 bits are in. SLOTS changes only while BUSY is low, so seq_q holds still
+  // meanwhile. The fold needs no wake-up of its own, since a page waiting to start keeps the unit
+  // clock running. It subtracts the local copy of SLOTS, which keeps the clamp in u_regs out of the
+  // borrow chain.
+  wire       slot_stale = (cfg_slots != slot_ring_q);
+  wire       slot_ready = slot_fold_q[5] & ~slot_stale;
+  wire [4:0] fold_index = ~slot_fold_q[4:0];
+  wire       fold_bit   = seq_q[fold_index];
+  wire [8:0] fold_value = {slot_q, fold_bit};
+  /* verilator lint_off UNUSEDSIGNAL */
+  wire [9:0] fold_less  = {1'b0, fold_value} - {1'b0, slot_ring_q};  // bit 8 is 0 when taken
+  /* verilator lint_on UNUSEDSIGNAL */
+  wire [7:0] fold_next  = fold_less[9] ? fold_value[7:0] : fold_less[7:0];
+
   wire page_start_wait = (phase_q == PHASE_IDLE) & (cur_count_q != 4'd0);
-  wire page_start      = page_start_wait & ~halt & cfg_enable & ~ring_full_q;
+  wire page_start      = page_start_wait & ~halt & cfg_enable & ~ring_full_q & slot_ready;
 
   // CHANNEL IDLE
   wire beat_ready = (rd_ptr_q != open_ptr_q);
@@ -300,6 +319,8 @@
       next_done_q    <= 1'b0;
       beat_off_q     <= 9'd0;
       slot_q         <= 8'd0;
+      slot_ring_q    <= 9'd1;
+      slot_fold_q    <= 6'd32;
       seq_q          <= 32'd0;
       producer       <= 16'd0;
       page_err_q     <= 1'b0;
@@ -346,7 +367,14 @@
       if (err_axi & ~header_resp_q) begin
         page_err_q <= 1'b1;
       end
-      if (page_close) begin
+      if (slot_stale) begin
+        slot_q      <= 8'd0;
+        slot_ring_q <= cfg_slots;
+        slot_fold_q <= 6'd0;
+      end else if (~slot_fold_q[5]) begin
+        slot_q      <= fold_next;
+        slot_fold_q <= slot_fold_q + 6'd1;
+      end else if (page_close) begin
         slot_q <= (slot_step == cfg_slots) ? 8'd0 : slot_step[7:0];
       end
       seq_q <= seq_next;
--- a/rtl/spw_col_in.v
+++ b/rtl/spw_col_in.v
@@ -4,6 +4,7 @@
   input  wire         rst,
   input  wire         rst_early,
   input  wire         mbist_running,
+  input  wire         mbist_hold,   // START written or being judged
   input  wire         scan_en,
   input  wire         flush_req,
 
@@ -29,7 +30,8 @@
   output wire         in_end_column,
   output wire         in_end_batch,
   output wire         in_flush,     // a flush mark follows this beat
-  output wire         flush_fwd     // a flush mark follows every beat already passed on
+  output wire         flush_fwd,    // a flush mark follows every beat already passed on
+  output wire         flush_held    // a flush mark waits here
 );
 
   localparam BEAT_BITS = 157;
@@ -60,7 +62,7 @@
 
   wire a_valid_d = (col_valid & into_a) | keep_a;
   wire b_valid_d = (col_valid & into_b) | a_to_b | keep_b;
-  wire ready_d   = ~((col_valid & into_a) | keep_a | rst_early | mbist_running);
+  wire ready_d   = ~((col_valid & into_a) | keep_a | rst_early | mbist_running | mbist_hold);
 
   always @(posedge clk) begin
     ready_q <= ready_d;
@@ -129,5 +131,6 @@
   assign in_end_batch  = b_beat[156];
   assign in_flush      = b_flush;
   assign flush_fwd     = fwd_q;
+  assign flush_held    = flush_q | a_flush | b_flush | fwd_q;
 
 endmodule
--- a/rtl/spw_lz.v
+++ b/rtl/spw_lz.v
@@ -42,7 +42,7 @@
 );
 
   localparam CB = COMPARE_BYTES;
-  localparam NB = COMPARE_BYTES + 3;   // bytes a group reads from its first position
+  localparam LB = COMPARE_BYTES + 4;   // bytes a group reads from its first position, one past lane 3's compare
 
   localparam [2:0] ST_CLEAR = 3'd0;
   localparam [2:0] ST_GAP   = 3'd1;
@@ -101,8 +101,8 @@
   // C2: hashed group
   reg            c2_valid;
   reg  [9:0]     c2_group;
-  reg  [8*NB-1:0] c2_bytes;
-  reg  [4:0]     c2_avail;         // page bytes from the group start, at most NB
+  reg  [8*LB-1:0] c2_bytes;
+  reg  [4:0]     c2_avail;         // page bytes from the group start, at most LB
   reg            c2_last;
   reg  [10:0]    c2_hash [0:3];
   reg  [3:0]     c2_hashed;
@@ -110,7 +110,7 @@
   // C3: head data, insertion, chain and page-buffer reads
   reg            c3_valid;
   reg  [9:0]     c3_group;
-  reg  [8*NB-1:0] c3_bytes;
+  reg  [8*LB-1:0] c3_bytes;
   reg  [4:0]     c3_avail;
   reg            c3_last;
   reg            c3_insert;
@@ -126,7 +126,7 @@
   // C4: chain data
   reg            c4_valid;
   reg  [9:0]     c4_group;
-  reg  [8*NB-1:0] c4_bytes;
+  reg  [8*LB-1:0] c4_bytes;
   reg  [4:0]     c4_avail;
   reg            c4_last;
   reg  [11:0]    c4_head [0:3];
@@ -138,7 +138,7 @@
   // C5: head compare
   reg            c5_valid;
   reg  [9:0]     c5_group;
-  reg  [8*NB-1:0] c5_bytes;
+  reg  [8*LB-1:0] c5_bytes;
   reg  [4:0]     c5_avail;
   reg            c5_last;
   reg  [11:0]    c5_head [0:3];
@@ -150,10 +150,11 @@
   // C6: chain compare
   reg            c6_valid;
   reg  [9:0]     c6_group;
-  reg  [8*NB-1:0] c6_bytes;
+  reg  [8*LB-1:0] c6_bytes;
   reg  [4:0]     c6_avail;
   reg            c6_last;
   reg  [4:0]     c6_head_len [0:3];
+  reg  [3:0]     c6_head_stop;
   reg  [11:0]    c6_head_off [0:3];
   reg  [11:0]    c6_chain [0:3];
   reg  [3:0]     c6_chain_read;
@@ -167,11 +168,13 @@
   reg  [47:0]    c7_head_off;
   reg  [19:0]    c7_chain_len;
   reg  [47:0]    c7_chain_off;
+  reg  [3:0]     c7_head_stop;     // the byte after the compared bytes differs
+  reg  [3:0]     c7_chain_stop;
 
   // ADVANCE
 
   wire [13:0] group_start  = {1'b0, next_group, 2'b00};
-  wire [13:0] group_need   = group_start + NB[13:0];
+  wire [13:0] group_need   = group_start + LB[13:0];
   wire [13:0] group_rest   = {1'b0, pg_len} - group_start;
   wire        front_done   = pg_final && (group_start >= {1'b0, pg_len});
   wire        window_ready = pg_final || ({1'b0, pg_commit} >= group_need);
@@ -242,8 +245,8 @@
   // C1: HASH
 
   wire [255:0]    win_pair    = {win1, win0};
-  wire [8*NB-1:0] group_bytes = win_pair[{1'b0, next_group[1:0], 5'b00000} +: 8*NB];
-  wire [4:0]      group_avail = (!pg_final || group_rest >= NB[13:0]) ? NB[4:0] : group_rest[4:0];
+  wire [8*LB-1:0] group_bytes = win_pair[{1'b0, next_group[1:0], 5'b00000} +: 8*LB];
+  wire [4:0]      group_avail = (!pg_final || group_rest >= LB[13:0]) ? LB[4:0] : group_rest[4:0];
   wire            group_last  = pg_final && (group_rest <= 14'd4);
 
   always @(posedge pipe_clk) begin
@@ -545,6 +548,7 @@
   // The lane's word holds the head candidate of C5 or the chain candidate of C6,
   // never both, so one comparator serves both.
   wire [4:0] lane_len [0:3];
+  wire [3:0] lane_stop;
 
   generate
     for (i = 0; i < 4; i = i + 1) begin : g_lane
@@ -566,13 +570,26 @@
         .length  (lane_len[i])
       );
 
+      // NEXT BYTE
+      // The byte after the compared ones is checked where the candidate word and the group
+      // both hold it. A full-length match known to end there is not extended, because the
+      // extension would add nothing and still restart the front end.
+      wire [4:0] next_at      = {1'b0, shift} + CB[4:0];
+      wire [7:0] next_word    = word[i][{next_at[3:0], 3'b000} +: 8];
+      wire [7:0] next_scanned = use_head ? c5_bytes[8*(i + CB) +: 8] : c6_bytes[8*(i + CB) +: 8];
+
+      assign lane_stop[i] = !next_at[4] && (room > CB[4:0]) && (next_word != next_scanned);
+
       always @(posedge pipe_clk) begin
-        c6_head_len[i] <= c5_head_read[i] ? lane_len[i] : 5'd0;
-        c6_head_off[i] <= {c5_group, i[1:0]} - c5_head[i];
-        c6_chain[i]    <= c5_chain[i];
+        c6_head_len[i]  <= c5_head_read[i] ? lane_len[i] : 5'd0;
+        c6_head_stop[i] <= c5_head_read[i] && lane_stop[i];
+        c6_head_off[i]  <= {c5_group, i[1:0]} - c5_head[i];
+        c6_chain[i]     <= c5_chain[i];
         c7_chain_len[5*i +: 5]   <= c6_chain_read[i] ? lane_len[i] : 5'd0;
+        c7_chain_stop[i]         <= c6_chain_read[i] && lane_stop[i];
         c7_chain_off[12*i +: 12] <= {c6_group, i[1:0]} - c6_chain[i];
         c7_head_len[5*i +: 5]    <= c6_head_len[i];
+        c7_head_stop[i]          <= c6_head_stop[i];
         c7_head_off[12*i +: 12]  <= c6_head_off[i];
       end
     end
@@ -603,6 +620,7 @@
   wire [4:0]  sel_len;
   wire [11:0] sel_off;
   wire        sel_extend;
+  wire        ext_allow;
   wire [2:0]  sel_lit_count;
   wire [31:0] sel_lit_data;
   wire [3:0]  sel_skip;
@@ -614,7 +632,10 @@
     .head_off    (c7_head_off),
     .chain_len   (c7_chain_len),
     .chain_off   (c7_chain_off),
+    .head_stop   (c7_head_stop),
+    .chain_stop  (c7_chain_stop),
     .skip        (skip),
+    .allow       (ext_allow),
     .group_bytes (c7_bytes),
     .found       (sel_found),
     .lane        (sel_lane),
@@ -640,6 +661,8 @@
   wire        ext_done;
   wire [8:0]  ext_len;
   wire [12:0] ext_end;
+  wire        ext_step;
+  wire [6:0]  ext_jumped;
   wire        ext_clk;
 
   spw_clock_gate u_cg_ext (
@@ -671,10 +694,51 @@
     .active      (ext_active),
     .done        (ext_done),
     .length      (ext_len),
-    .match_end   (ext_end)
-  );
-
-  wire ext_issue = (state == ST_EXT) && ext_read;
+    .match_end   (ext_end),
+    .step        (ext_step),
+    .jumped      (ext_jumped)
+  );
+
+  wire ext_issue  = (state == ST_EXT) && ext_read;
+  wire ext_finish = (state == ST_EXT) && ext_done;
+
+  // EXTENSION BUDGET
+  // The balance counts scan cycles of the page. A restart costs RESTART_CYCLES and one
+  // cycle a step, and the groups that it jumps pay that back. While the balance is at
+  // or below -BUDGET a full-length match is taken at its compared length, so that
+  // restarts that gain nothing cannot hold back the page rate at any compare width. The
+  // permission is registered here so that no adder sits on the select path.
+  localparam signed [8:0] RESTART_CYCLES = 9'sd12;
+  localparam signed [8:0] BUDGET         = 9'sd40;
+  localparam signed [8:0] BALANCE_MAX    = 9'sd63;
+
+  reg  signed [7:0] balance;
+  reg               allow_q;
+
+  wire              page_start   = (state == ST_IDLE) && (pg_final || (pg_commit != 13'd0));
+  wire signed [8:0] paid         = balance + $signed({2'b00, ext_jumped}) - RESTART_CYCLES;
+  wire signed [8:0] balance_next = ext_step ? balance - 9'sd1 :
+                                   (paid > BALANCE_MAX) ? BALANCE_MAX : paid;
+  wire              budget_clk;
+
+  spw_clock_gate u_cg_budget (
+    .clk     (clk),
+    .en      (page_start | ext_step | ext_finish | rst),
+    .test_en (scan_en),
+    .gclk    (budget_clk)
+  );
+
+  always @(posedge budget_clk) begin
+    if (page_start) begin
+      balance <= 8'sd0;
+      allow_q <= 1'b1;
+    end else if (ext_step || ext_finish) begin
+      balance <= balance_next[7:0];
+      allow_q <= balance_next > -BUDGET;
+    end
+  end
+
+  assign ext_allow = allow_q;
 
   // DECISION
 
@@ -689,7 +753,6 @@
   wire dec_free     = !dec_valid_q || dec_ready;
   wire end_load     = running && front_done && stages_empty && dec_free;
   wire dec_taken    = dec_valid_q && dec_ready;
-  wire ext_finish   = (state == ST_EXT) && ext_done;
   wire dec_load     = select | end_load | ext_finish;
   wire dec_clk;
 
--- a/rtl/spw_lz_extend.v
+++ b/rtl/spw_lz_extend.v
@@ -25,7 +25,9 @@
   output wire         active,
   output reg          done,
   output reg  [8:0]   length,
-  output wire [12:0]  match_end
+  output wire [12:0]  match_end,
+  output wire         step,          // a step is compared in this cycle
+  output wire [6:0]   jumped         // groups from the start group to the group of match_end
 );
 
   localparam CB = COMPARE_BYTES;
@@ -113,7 +115,11 @@
     end
   end
 
+  wire [8:0] lane_end = length + {7'd0, pos[1:0]};
+
   assign active    = running || done;
   assign match_end = {1'b0, pos} + {4'd0, length};
+  assign step      = step_valid && running;
+  assign jumped    = lane_end[8:2];
 
 endmodule
--- a/rtl/spw_lz_select.v
+++ b/rtl/spw_lz_select.v
@@ -6,7 +6,10 @@
   input  wire [47:0] head_off,     // 12 bits a lane
   input  wire [19:0] chain_len,
   input  wire [47:0] chain_off,
+  input  wire [3:0]  head_stop,    // the byte after the compared bytes differs
+  input  wire [3:0]  chain_stop,
   input  wire [3:0]  skip,         // bytes at the group start covered by earlier matches
+  input  wire        allow,        // the page's extension budget is not spent
   input  wire [31:0] group_bytes,
   output wire        found,
   output reg  [1:0]  lane,
@@ -25,6 +28,7 @@
   wire [4:0]  cand_len [0:7];
   wire [11:0] cand_off [0:7];
   wire [7:0]  usable;
+  wire [7:0]  cand_stop;
 
   genvar i;
   generate
@@ -33,6 +37,8 @@
       assign cand_len[2*i + 1] = chain_len[5*i +: 5];
       assign cand_off[2*i]     = head_off[12*i +: 12];
       assign cand_off[2*i + 1] = chain_off[12*i +: 12];
+      assign cand_stop[2*i]     = head_stop[i];
+      assign cand_stop[2*i + 1] = chain_stop[i];
       assign usable[2*i]       = (head_len[5*i +: 5] >= 5'd4) && (skip <= i);
       assign usable[2*i + 1]   = (chain_len[5*i +: 5] >= 5'd4) && (skip <= i);
     end
@@ -67,7 +73,7 @@
   end
 
   assign found  = |win;
-  assign extend = found && (length == CB[4:0]);
+  assign extend = found && (length == CB[4:0]) && !(|(win & cand_stop)) && allow;
 
   // LITERALS
   wire [2:0] first_lit = (skip > 4'd4) ? 3'd4 : skip[2:0];
--- a/rtl/spw_regs.v
+++ b/rtl/spw_regs.v
@@ -26,6 +26,7 @@
   output wire [2:0]   cfg_awprot,
   output wire         flush_req,
   output reg          mbist_start,
+  output wire         mbist_hold,
 
   // Status levels and events
   input  wire [15:0]  producer,
@@ -38,11 +39,14 @@
   input  wire         st_ring_full,
   input  wire         st_init,
   input  wire         flush_done_set,
+  input  wire         flush_held,
   input  wire         err_batch,
   input  wire         err_column,
   input  wire         err_axi,
   input  wire         err_stray,
   input  wire         drop,
+  input  wire         col_held,       // a beat waits in the column input
+  input  wire         node_reset,     // core reset as the ring node sees it
 
   // MBIST results
   input  wire         mbist_running,
@@ -77,41 +81,49 @@
   localparam [31:0] ID_VALUE = 32'h5350_5703;  // the low byte is the revision
 
   localparam [1:0] STATUS_OK          = 2'd0;
+  localparam [1:0] STATUS_ERROR       = 2'd2;
   localparam [1:0] STATUS_BAD_ADDRESS = 2'd3;
 
   // REQUEST HANDSHAKE
   wire req_level;
-
-  spw_sync u_req_sync (
+  wire node_reset_level;
+
+  spw_sync #(.WIDTH(2)) u_req_sync (
     .clk (clk_free),
-    .d   (rq_req),
-    .q   (req_level)
+    .d   ({rq_req, node_reset}),
+    .q   ({req_level, node_reset_level})
   );
 
-  // A request raised before or during reset is never served. The level must be
-  // seen low once after reset before a high level counts as a new request.
-  reg seen_low;
+  // The node can raise a request that it took before it saw a core reset, even after the reset
+  // has ended. Requests are served only once the node has seen the reset start and end and the
+  // request level has been low since. Until then every request is answered ERROR and not acted on.
+  reg node_behind;   // core reset not yet seen by the node
+  reg armed;
 
   always @(posedge clk) begin
-    if (rst)
-      seen_low <= 1'b0;
+    if (node_reset_level)
+      node_behind <= 1'b0;
+    else if (rst)
+      node_behind <= 1'b1;
+
+    if (rst | node_behind | node_reset_level)
+      armed <= 1'b0;
     else if (!req_level)
-      seen_low <= 1'b1;
-  end
-
-  wire access = req_level & seen_low & ~rq_ack;
-  wire write  = access & rq_we;
+      armed <= 1'b1;
+  end
+
+  // The acknowledge ignores the core reset, so that the node still learns the outcome of a
+  // request served just before the reset, and refuses a stale request during the reset.
+  wire request = req_level & ~rq_ack;
+  wire access  = request & armed & ~rst;
+  wire write   = access & rq_we;
 
   always @(posedge clk) begin
-    if (rst)
-      rq_ack <= 1'b0;
-    else if (access)
+    if (request)
       rq_ack <= 1'b1;
     else if (!req_level)
       rq_ack <= 1'b0;
   end
-
-  assign busy = req_level | rq_ack | ~seen_low;
 
   // ADDRESS DECODE
   wire hit_ctrl        = rq_addr == ADDR_CTRL;
@@ -141,7 +153,17 @@
   wire write_locked   = write & locked_hit & locked;
   wire write_config   = write & ~locked;
   wire mbist_request  = write & hit_mbist_ctrl & rq_wdata[0];
-  wire mbist_refused  = mbist_request & locked;
+
+  // MBIST START
+  // STATUS.BUSY sees a beat two edges after the port takes it. The port is therefore closed in
+  // the cycle of the write, and START is judged one edge later, when a beat taken up to the
+  // write's edge shows in col_held or BUSY. A refused START closes the port for two cycles.
+  reg mbist_check;
+
+  wire mbist_clear   = mbist_check & ~locked & ~col_held;
+  wire mbist_refused = (mbist_request & locked) | (mbist_check & ~mbist_clear);
+
+  assign mbist_hold = mbist_request | mbist_check | mbist_start;
 
   // The flush leaves in the cycle of the write itself, so that it covers
   // exactly the beats accepted up to the edge at which the write is made.
@@ -157,6 +179,7 @@
   always @(posedge clk) begin
     if (rst) begin
       enable_q     <= 1'b0;
+      mbist_check  <= 1'b0;
       mbist_start  <= 1'b0;
       flush_done_q <= 1'b0;
       error_q      <= 5'd0;
@@ -165,11 +188,14 @@
       if (write & hit_ctrl)
         enable_q <= rq_wdata[0];
 
-      mbist_start <= mbist_request & ~locked;
-
+      mbist_check <= mbist_request & ~locked;
+      mbist_start <= mbist_clear;
+
+      // A done pulse that comes while a later mark is still on its way
+      // belongs to an earlier flush, which the later write has superseded.
       if (flush_req)
         flush_done_q <= 1'b0;
-      else if (flush_done_set)
+      else if (flush_done_set & ~flush_held)
         flush_done_q <= 1'b1;
 
       error_q <= (error_q & ~error_clear) | error_set;
@@ -295,10 +321,12 @@
 
   // RESPONSE
   always @(posedge clk) begin
-    if (access) begin
-      rq_status <= listed ? STATUS_OK : STATUS_BAD_ADDRESS;
-      rq_rdata  <= (listed && !rq_we) ? read_value : 32'd0;
+    if (request) begin
+      rq_status <= !access ? STATUS_ERROR : listed ? STATUS_OK : STATUS_BAD_ADDRESS;
+      rq_rdata  <= (access && listed && !rq_we) ? read_value : 32'd0;
     end
   end
 
+  assign busy = req_level | rq_ack | ~armed | mbist_check;
+
 endmodule
--- a/rtl/spw_ring_node.v
+++ b/rtl/spw_ring_node.v
@@ -12,6 +12,7 @@
   output reg  [15:0] ring_out_data,
 
   input  wire        core_in_reset,
+  output wire        reset_echo,
 
   output reg         rq_req,
   output reg         rq_we,
@@ -111,6 +112,17 @@
       mode_q <= slot_mode;
   end
 
+  // A slot whose first flit passed during the reset is forwarded with its flits marked empty, so
+  // that no flit of it leaves the node as valid without its start.
+  reg unseen_q;
+
+  always @(posedge clk) begin
+    if (rst)
+      unseen_q <= 1'b1;
+    else if (slot_start)
+      unseen_q <= 1'b0;
+  end
+
   // REQUEST CAPTURE
   always @(posedge clk) begin
     if (take) begin
@@ -131,40 +143,56 @@
   end
 
   // CROSSING TO THE REGISTERS
+  // A request is raised only if the core was seen out of reset at every edge from its take to its
+  // last flit, and is otherwise answered ERROR here. A raised request is answered by the registers
+  // alone, since only they know whether they acted on it before a reset.
+  reg doomed_q;   // core reset seen while the request's flits were collected
+
+  wire last_flit = pending_q & (flit_q == 2'd3);
+  wire refuse    = last_flit & (doomed_q | core_reset_level);
+  wire answered  = rq_req & ack_level;
+
   always @(posedge clk) begin
     if (rst) begin
       pending_q  <= 1'b0;
+      doomed_q   <= 1'b0;
       rq_req     <= 1'b0;
       response_q <= 1'b0;
     end else begin
       if (take)
         pending_q <= 1'b1;
-      else if (pending_q && flit_q == 2'd3)
+      else if (last_flit)
         pending_q <= 1'b0;
 
-      if (pending_q && flit_q == 2'd3)
+      if (take)
+        doomed_q <= 1'b0;
+      else if (pending_q && core_reset_level)
+        doomed_q <= 1'b1;
+
+      if (last_flit && !refuse)
         rq_req <= 1'b1;
-      else if (rq_req && (ack_level || core_reset_level))
+      else if (answered)
         rq_req <= 1'b0;
 
-      if (rq_req && (ack_level || core_reset_level))
+      if (answered || refuse)
         response_q <= 1'b1;
       else if (fill)
         response_q <= 1'b0;
     end
   end
 
-  // An answer that arrives together with the core reset still counts, since
-  // the registers have already acted on it.
-  always @(posedge clk) begin
-    if (rq_req && ack_level) begin
+  always @(posedge clk) begin
+    if (answered) begin
       status_q <= rq_status;
       rdata_q  <= rq_rdata;
-    end else if (rq_req && core_reset_level) begin
+    end else if (refuse) begin
       status_q <= STATUS_ERROR;
       rdata_q  <= 32'd0;
     end
   end
+
+  // The registers arm again only after this view of the core reset has risen and fallen.
+  assign reset_echo = core_reset_level;
 
   // OUTPUT FLIT
   wire [1:0] reject_status = core_reset_level ? STATUS_ERROR : STATUS_BUSY;
@@ -205,6 +233,8 @@
       end
       default: ;
     endcase
+    if (unseen_q && !slot_start)
+      next_valid = 1'b0;
   end
 
   always @(posedge clk) begin
--- a/rtl/spw_row_asm.v
+++ b/rtl/spw_row_asm.v
@@ -14,6 +14,7 @@
   input  wire         rw_last,
   input  wire         rw_flush,
   input  wire         flush_empty,
+  input  wire         tp_flush_held,
   input  wire         tp_idle,
 
   input  wire [5:0]   cfg_columns,
@@ -33,6 +34,7 @@
   input  wire         pg_release,
   output reg          pg_closed,
   output reg          flush_mark,
+  output wire         flush_held,   // a flush mark has not yet reached u_axi_wr
   output wire         idle_wake,    // the idle timer closes the page in this cycle
   output reg          busy,
   output reg          active
@@ -210,4 +212,6 @@
     end
   end
 
+  assign flush_held = tp_flush_held | (mark_delay != 2'b00) | flush_mark;
+
 endmodule
--- a/rtl/spw_transpose.v
+++ b/rtl/spw_transpose.v
@@ -16,6 +16,7 @@
   input  wire         in_end_column,
   input  wire         in_end_batch,
   input  wire         in_flush,
+  input  wire         in_flush_held,
 
   input  wire [5:0]   cfg_columns,
   input  wire [127:0] cfg_coltype,
@@ -31,6 +32,7 @@
   output wire         rw_flush,
 
   output reg          flush_empty,
+  output wire         flush_held,    // a flush mark waits here or in u_col_in
   output reg          tp_idle,
   output reg          err_batch,
   output reg          err_column,
@@ -112,6 +114,7 @@
   wire        final_seen;
   wire        final_now;
   wire        read_empty;
+  wire        read_flush_held;
   wire        rd_ce;
   wire [7:0]  rd_addr;
   wire [63:0] rd_data;
@@ -144,7 +147,8 @@
     .rw_first     (rw_first),
     .rw_row_bytes (rw_row_bytes),
     .rw_last      (rw_last),
-    .rw_flush     (rw_flush)
+    .rw_flush     (rw_flush),
+    .flush_held   (read_flush_held)
   );
 
   assign read_start = holds[read_bank] & read_idle & ~empty_pend;
@@ -205,6 +209,8 @@
   wire fallback  = flush_req | (pop & in_flush & ~in_end_batch) | (close & ~close_ok & in_flush);
   wire last_open = holds[last_bank] & ~((last_bank == read_bank) & (final_seen | final_now));
   wire attach    = fallback & any_batch & last_open;
+
+  assign flush_held = in_flush_held | (|(flush_after & holds)) | empty_pend | flush_empty | read_flush_held;
 
   always @(posedge clk) begin
     if (rst) begin
--- a/rtl/spw_transpose_read.v
+++ b/rtl/spw_transpose_read.v
@@ -36,7 +36,8 @@
   output wire         rw_first,
   output wire [11:0]  rw_row_bytes,
   output wire         rw_last,
-  output wire         rw_flush
+  output wire         rw_flush,
+  output wire         flush_held    // the flagged last word waits in the skid
 );
 
   localparam PH_FILL  = 3'd0;
@@ -511,6 +512,7 @@
   assign rw_first     = ob_word[76];
   assign rw_last      = ob_word[77];
   assign rw_flush     = ob_word[78];
+  assign flush_held   = (oa_valid & oa_word[78]) | (ob_valid & ob_word[78]);
 
   // STATUS
   wire pipe_empty = ~v1 & ~v2 & ~v3;
