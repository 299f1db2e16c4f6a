// LZ compressor: hash front end, head and chain tables, four compare lanes, match select and extension.
module spw_lz #(
  parameter COMPARE_BYTES = 8
) (
  input  wire         clk,
  input  wire         clk_free,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         pb_wr_valid,
  input  wire [7:0]   pb_wr_addr,
  input  wire [127:0] pb_wr_data,

  input  wire [12:0]  pg_commit,
  input  wire         pg_final,
  input  wire [12:0]  pg_len,
  output wire         pg_release,

  output wire         dec_valid,
  input  wire         dec_ready,
  output wire [2:0]   dec_lit_count,
  output wire [31:0]  dec_lit_data,
  output wire         dec_match,
  output wire [8:0]   dec_match_len,
  output wire [11:0]  dec_match_off,
  output wire         dec_page_end,

  input  wire         hclear,
  output wire         hclear_busy,

  input  wire         mb_sel,
  input  wire         mb_ce,
  input  wire         mb_we,
  input  wire [7:0]   mb_addr,
  input  wire         mb_wbit,
  input  wire         mb_cmp,
  input  wire         mb_ebit,
  output wire [11:0]  mb_fail,

  output wire         busy,
  output wire         active
);

  localparam CB = COMPARE_BYTES;
  localparam NB = COMPARE_BYTES + 3;   // bytes a group reads from its first position

  localparam [2:0] ST_CLEAR = 3'd0;
  localparam [2:0] ST_GAP   = 3'd1;
  localparam [2:0] ST_IDLE  = 3'd2;
  localparam [2:0] ST_FILL  = 3'd3;
  localparam [2:0] ST_RUN   = 3'd4;
  localparam [2:0] ST_EXT   = 3'd5;
  localparam [2:0] ST_END   = 3'd6;

  genvar i;
  integer j;
  integer k;

  // CONTROL STATE

  reg  [2:0]  state;
  reg  [6:0]  clear_row;
  reg         gap_count;
  reg  [3:0]  page_tag;
  reg  [10:0] next_group;        // next group to enter the pipeline
  reg  [7:0]  win_word;          // page-buffer word held in win0
  reg  [9:0]  highest;           // highest group inserted in this page
  reg         highest_none;
  reg  [3:0]  skip;              // bytes of the next selected group already covered
  reg         fill_q;
  reg         win_read_q;
  reg  [3:0]  copy_read_q;
  reg         dec_valid_q;
  reg         busy_q;
  reg         active_q;

  wire        abort = rst | hclear;

  // MEMORY PORTS

  wire [127:0] copy_rdata [0:3];
  reg          copy_ce    [0:3];
  reg  [7:0]   copy_addr  [0:3];

  wire [63:0]  head_rdata [0:3];
  reg          head_ren   [0:3];
  reg  [6:0]   head_raddr [0:3];
  reg          head_wen   [0:3];
  reg  [6:0]   head_waddr [0:3];
  reg  [63:0]  head_wdata [0:3];
  reg  [63:0]  head_wmask [0:3];

  wire [63:0]  chain_rdata [0:3];
  reg          chain_ce    [0:3];
  reg          chain_we    [0:3];
  reg  [7:0]   chain_addr  [0:3];
  wire [63:0]  chain_wdata;

  // PIPELINE REGISTERS

  // C2: hashed group
  reg            c2_valid;
  reg  [9:0]     c2_group;
  reg  [8*NB-1:0] c2_bytes;
  reg  [4:0]     c2_avail;         // page bytes from the group start, at most NB
  reg            c2_last;
  reg  [10:0]    c2_hash [0:3];
  reg  [3:0]     c2_hashed;

  // C3: head data, insertion, chain and page-buffer reads
  reg            c3_valid;
  reg  [9:0]     c3_group;
  reg  [8*NB-1:0] c3_bytes;
  reg  [4:0]     c3_avail;
  reg            c3_last;
  reg            c3_insert;
  reg  [10:0]    c3_hash [0:3];
  reg  [3:0]     c3_grant;
  reg  [3:0]     c3_bank_read;
  reg  [6:0]     c3_bank_row [0:3];
  reg  [3:0]     c3_same_hit;      // an earlier lane of this group wrote the slot
  reg  [1:0]     c3_same_lane [0:3];
  reg  [3:0]     c3_prev_hit;      // the previous group wrote the slot
  reg  [1:0]     c3_prev_lane [0:3];

  // C4: chain data
  reg            c4_valid;
  reg  [9:0]     c4_group;
  reg  [8*NB-1:0] c4_bytes;
  reg  [4:0]     c4_avail;
  reg            c4_last;
  reg  [11:0]    c4_head [0:3];
  reg  [3:0]     c4_head_read;
  reg  [3:0]     c4_chain_grant;
  reg  [3:0]     c4_chain_read;
  reg  [7:0]     c4_chain_row [0:3];

  // C5: head compare
  reg            c5_valid;
  reg  [9:0]     c5_group;
  reg  [8*NB-1:0] c5_bytes;
  reg  [4:0]     c5_avail;
  reg            c5_last;
  reg  [11:0]    c5_head [0:3];
  reg  [3:0]     c5_head_read;
  reg  [11:0]    c5_chain [0:3];
  reg  [3:0]     c5_chain_read;
  reg  [127:0]   word [0:3];       // page-buffer word of the lane's last read

  // C6: chain compare
  reg            c6_valid;
  reg  [9:0]     c6_group;
  reg  [8*NB-1:0] c6_bytes;
  reg  [4:0]     c6_avail;
  reg            c6_last;
  reg  [4:0]     c6_head_len [0:3];
  reg  [11:0]    c6_head_off [0:3];
  reg  [11:0]    c6_chain [0:3];
  reg  [3:0]     c6_chain_read;

  // C7: select
  reg            c7_valid;
  reg  [9:0]     c7_group;
  reg  [31:0]    c7_bytes;
  reg            c7_last;
  reg  [19:0]    c7_head_len;
  reg  [47:0]    c7_head_off;
  reg  [19:0]    c7_chain_len;
  reg  [47:0]    c7_chain_off;

  // ADVANCE

  wire [13:0] group_start  = {1'b0, next_group, 2'b00};
  wire [13:0] group_need   = group_start + NB[13:0];
  wire [13:0] group_rest   = {1'b0, pg_len} - group_start;
  wire        front_done   = pg_final && (group_start >= {1'b0, pg_len});
  wire        window_ready = pg_final || ({1'b0, pg_commit} >= group_need);
  wire        dec_stall    = dec_valid_q && !dec_ready;
  wire        running      = (state == ST_RUN) && !fill_q;

  wire adv   = running && !pb_wr_valid && !dec_stall && (front_done || window_ready);
  wire enter = adv && !front_done;
  wire select;                     // C7 group decided in this cycle
  wire ext_start;                  // and its match goes on to the extension

  wire        pipe_clk;

  spw_clock_gate u_cg_pipe (
    .clk     (clk),
    .en      (adv | abort),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  // WINDOW

  reg  [127:0] win0;
  reg  [127:0] win1;
  reg  [127:0] win2;

  wire [7:0] win_word1 = win_word + 8'd1;
  wire [7:0] win_word2 = win_word + 8'd2;
  wire       snoop0    = pb_wr_valid && (pb_wr_addr == win_word);
  wire       snoop1    = pb_wr_valid && (pb_wr_addr == win_word1);
  wire       snoop2    = pb_wr_valid && (pb_wr_addr == win_word2);
  wire       win_shift = enter && (next_group[1:0] == 2'd3);
  wire       win_load  = snoop0 | snoop1 | snoop2 | fill_q | win_read_q | win_shift;

  wire       win_clk;

  spw_clock_gate u_cg_win (
    .clk     (clk),
    .en      (win_load | rst),
    .test_en (scan_en),
    .gclk    (win_clk)
  );

  // A row-assembler write to a held word replaces it, so a word read before it
  // was committed is mended as soon as it is written.
  always @(posedge win_clk) begin
    if (win_shift) begin
      win0 <= win1;
      win1 <= win2;
    end else begin
      if (snoop0)
        win0 <= pb_wr_data;
      else if (fill_q)
        win0 <= copy_rdata[0];
      if (snoop1)
        win1 <= pb_wr_data;
      else if (fill_q)
        win1 <= copy_rdata[1];
      if (snoop2)
        win2 <= pb_wr_data;
      else if (fill_q)
        win2 <= copy_rdata[2];
      else if (win_read_q)
        win2 <= copy_rdata[3];
    end
  end

  // C1: HASH

  wire [255:0]    win_pair    = {win1, win0};
  wire [8*NB-1:0] group_bytes = win_pair[{1'b0, next_group[1:0], 5'b00000} +: 8*NB];
  wire [4:0]      group_avail = (!pg_final || group_rest >= NB[13:0]) ? NB[4:0] : group_rest[4:0];
  wire            group_last  = pg_final && (group_rest <= 14'd4);

  always @(posedge pipe_clk) begin
    if (abort)
      c2_valid <= 1'b0;
    else
      c2_valid <= enter && !ext_start;
    c2_group <= next_group[9:0];
    c2_bytes <= group_bytes;
    c2_avail <= group_avail;
    c2_last  <= group_last;
  end

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_hash
      wire [31:0] key = group_bytes[8*i +: 32];

      always @(posedge pipe_clk) begin
        c2_hash[i]   <= key[10:0] ^ key[21:11] ^ {1'b0, key[31:22]};
        c2_hashed[i] <= group_avail >= i + 4;
      end
    end
  endgenerate

  // C2: HEAD GRANT AND READ

  reg  [3:0] grant;
  reg  [3:0] bank_read;
  reg  [6:0] bank_row [0:3];
  reg  [3:0] same_hit;
  reg  [1:0] same_lane [0:3];
  reg  [3:0] prev_hit;
  reg  [1:0] prev_lane [0:3];
  reg        lead_found;
  reg  [6:0] lead_row;

  wire c2_insert = c2_valid && (highest_none || (c2_group > highest));

  // The lowest hashed lane of a bank picks its row, and lanes of that row share the read.
  always @* begin
    for (k = 0; k < 4; k = k + 1) begin
      lead_found = 1'b0;
      lead_row   = c2_hash[k][10:4];
      for (j = 0; j < 4; j = j + 1) begin
        if (j < k && !lead_found && c2_hashed[j] && (c2_hash[j][1:0] == c2_hash[k][1:0])) begin
          lead_found = 1'b1;
          lead_row   = c2_hash[j][10:4];
        end
      end
      grant[k] = c2_hashed[k] && (lead_row == c2_hash[k][10:4]);
    end

    for (k = 0; k < 4; k = k + 1) begin
      bank_read[k] = 1'b0;
      bank_row[k]  = 7'd0;
      for (j = 3; j >= 0; j = j - 1) begin
        if (c2_hashed[j] && (c2_hash[j][1:0] == k[1:0])) begin
          bank_read[k] = 1'b1;
          bank_row[k]  = c2_hash[j][10:4];
        end
      end
    end
  end

  // Forwarding selects for C3, from this group's earlier lanes and from the group ahead.
  always @* begin
    for (k = 0; k < 4; k = k + 1) begin
      same_hit[k]  = 1'b0;
      same_lane[k] = 2'd0;
      prev_hit[k]  = 1'b0;
      prev_lane[k] = 2'd0;
      for (j = 0; j < 4; j = j + 1) begin
        if (j < k && c2_insert && grant[j] && (c2_hash[j] == c2_hash[k])) begin
          same_hit[k]  = 1'b1;
          same_lane[k] = j[1:0];
        end
        if (c3_valid && c3_insert && c3_grant[j] && (c3_hash[j] == c2_hash[k])) begin
          prev_hit[k]  = 1'b1;
          prev_lane[k] = j[1:0];
        end
      end
    end
  end

  always @(posedge pipe_clk) begin
    if (abort)
      c3_valid <= 1'b0;
    else
      c3_valid <= c2_valid && !ext_start;
    c3_group     <= c2_group;
    c3_bytes     <= c2_bytes;
    c3_avail     <= c2_avail;
    c3_last      <= c2_last;
    c3_insert    <= c2_insert;
    c3_grant     <= grant;
    c3_bank_read <= bank_read;
    c3_same_hit  <= same_hit & grant;
    c3_prev_hit  <= prev_hit & grant;
  end

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_c3
      always @(posedge pipe_clk) begin
        c3_hash[i]      <= c2_hash[i];
        c3_bank_row[i]  <= bank_row[i];
        c3_same_lane[i] <= same_lane[i];
        c3_prev_lane[i] <= prev_lane[i];
      end
    end
  endgenerate

  // C3: CANDIDATES AND INSERTION

  reg  [15:0] head_value [0:3];
  reg  [3:0]  head_cand;
  reg  [15:0] table_value;
  reg         table_ok;

  wire window_read = c3_valid && (c3_group[1:0] == 2'd3);

  always @* begin
    for (k = 0; k < 4; k = k + 1) begin
      table_value = head_rdata[c3_hash[k][1:0]][{c3_hash[k][3:2], 4'b0000} +: 16];
      table_ok    = (table_value[15:12] == page_tag) && (table_value[11:0] < {c3_group, k[1:0]});
      if (c3_same_hit[k])
        head_value[k] = {page_tag, c3_group, c3_same_lane[k]};
      else if (c3_prev_hit[k])
        head_value[k] = {page_tag, c4_group, c3_prev_lane[k]};
      else
        head_value[k] = table_value;
      head_cand[k] = c3_valid && c3_grant[k] && (c3_same_hit[k] || c3_prev_hit[k] || table_ok);
    end
    // Copy 3 fetches the next window word in this cycle, so lane 3 loses its candidate.
    if (window_read)
      head_cand[3] = 1'b0;
  end

  // Chain read grant: the group's own chain write takes its bank.
  reg  [3:0] chain_grant;
  reg  [3:0] chain_read;
  reg  [7:0] chain_row [0:3];
  reg        chain_lead_found;
  reg  [7:0] chain_lead_row;

  wire       own_write = c3_valid && c3_insert;
  wire [1:0] own_bank  = c3_group[1:0];

  always @* begin
    for (k = 0; k < 4; k = k + 1) begin
      chain_lead_found = 1'b0;
      chain_lead_row   = head_value[k][11:4];
      for (j = 0; j < 4; j = j + 1) begin
        if (j < k && !chain_lead_found && head_cand[j] &&
            (head_value[j][3:2] == head_value[k][3:2])) begin
          chain_lead_found = 1'b1;
          chain_lead_row   = head_value[j][11:4];
        end
      end
      chain_grant[k] = head_cand[k] &&
                       !(own_write && (head_value[k][3:2] == own_bank)) &&
                       (chain_lead_row == head_value[k][11:4]);
    end

    for (k = 0; k < 4; k = k + 1) begin
      chain_read[k] = 1'b0;
      chain_row[k]  = 8'd0;
      for (j = 3; j >= 0; j = j - 1) begin
        if (chain_grant[j] && (head_value[j][3:2] == k[1:0])) begin
          chain_read[k] = 1'b1;
          chain_row[k]  = head_value[j][11:4];
        end
      end
    end
  end

  assign chain_wdata = {c3_grant[3] ? head_value[3] : 16'hffff,
                        c3_grant[2] ? head_value[2] : 16'hffff,
                        c3_grant[1] ? head_value[1] : 16'hffff,
                        c3_grant[0] ? head_value[0] : 16'hffff};

  // Head table write: one row a bank, the last lane wins a slot.
  reg [63:0] insert_data [0:3];
  reg [63:0] insert_mask [0:3];
  integer    slot;

  // The slot is picked by a loop rather than a variable part-select. Synthesis turns
  // a variable-offset write into a shift that the netlist simulation reads wrongly.
  always @* begin
    for (k = 0; k < 4; k = k + 1) begin
      insert_data[k] = 64'd0;
      insert_mask[k] = 64'd0;
      for (j = 0; j < 4; j = j + 1) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
          if (c3_grant[j] && (c3_hash[j][1:0] == k[1:0]) && (c3_hash[j][3:2] == slot[1:0])) begin
            insert_data[k][16*slot +: 16] = {page_tag, c3_group, j[1:0]};
            insert_mask[k][16*slot +: 16] = 16'hffff;
          end
        end
      end
    end
  end

  always @(posedge pipe_clk) begin
    if (abort)
      c4_valid <= 1'b0;
    else
      c4_valid <= c3_valid && !ext_start;
    c4_group       <= c3_group;
    c4_bytes       <= c3_bytes;
    c4_avail       <= c3_avail;
    c4_last        <= c3_last;
    c4_head_read   <= head_cand;
    c4_chain_grant <= chain_grant;
    c4_chain_read  <= chain_read;
  end

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_c4
      always @(posedge pipe_clk) begin
        c4_head[i]      <= head_value[i][11:0];
        c4_chain_row[i] <= chain_row[i];
      end
    end
  endgenerate

  // C4: CHAIN CANDIDATES

  reg  [15:0] chain_value [0:3];
  reg  [3:0]  chain_cand;
  reg  [3:0]  chain_fetch;

  always @* begin
    for (k = 0; k < 4; k = k + 1) begin
      chain_value[k] = chain_rdata[c4_head[k][3:2]][{c4_head[k][1:0], 4'b0000} +: 16];
      chain_cand[k]  = c4_valid && c4_chain_grant[k] &&
                       (chain_value[k][15:12] == page_tag) &&
                       (chain_value[k][11:0] < c4_head[k]);
      // The copy goes to the next group's head candidate first.
      chain_fetch[k] = chain_cand[k] && !head_cand[k];
    end
    // The chain candidate of lane 3 loses the copy to the window read as well.
    if (window_read)
      chain_fetch[3] = 1'b0;
  end

  always @(posedge pipe_clk) begin
    if (abort)
      c5_valid <= 1'b0;
    else
      c5_valid <= c4_valid && !ext_start;
    c5_group      <= c4_group;
    c5_bytes      <= c4_bytes;
    c5_avail      <= c4_avail;
    c5_last       <= c4_last;
    c5_head_read  <= c4_head_read;
    c5_chain_read <= chain_fetch;
  end

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_c5
      always @(posedge pipe_clk) begin
        c5_head[i]  <= c4_head[i];
        c5_chain[i] <= chain_value[i][11:0];
      end
    end
  endgenerate

  // PAGE-BUFFER READ DATA

  // A read is issued only in an advancing cycle and its data arrives in the next.
  // If that cycle is frozen the data is held in capture, since a page-buffer write
  // may take the copy before the pipeline moves on.
  wire [127:0] capture [0:3];

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_word
      wire        cap_clk;
      reg [127:0] held;

      spw_clock_gate u_cg_cap (
        .clk     (clk),
        .en      ((copy_read_q[i] & ~adv) | rst),
        .test_en (scan_en),
        .gclk    (cap_clk)
      );

      always @(posedge cap_clk)
        held <= copy_rdata[i];

      assign capture[i] = held;

      always @(posedge pipe_clk)
        word[i] <= copy_read_q[i] ? copy_rdata[i] : capture[i];
    end
  endgenerate

  // C5 AND C6: COMPARE LANES

  // The lane's word holds the head candidate of C5 or the chain candidate of C6,
  // never both, so one comparator serves both.
  wire [4:0] lane_len [0:3];

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_lane
      wire            use_head = c5_head_read[i];
      wire [4:0]      avail    = use_head ? c5_avail : c6_avail;
      wire [4:0]      room     = avail - i;
      wire [4:0]      limit    = (room > CB[4:0]) ? CB[4:0] : room;
      wire [8*CB-1:0] scanned  = use_head ? c5_bytes[8*i +: 8*CB] : c6_bytes[8*i +: 8*CB];
      wire [3:0]      shift    = use_head ? c5_head[i][3:0] : c6_chain[i][3:0];

      spw_lz_compare #(
        .COMPARE_BYTES (CB),
        .WORD_BYTES    (16)
      ) u_compare (
        .word    (word[i]),
        .shift   (shift),
        .current (scanned),
        .limit   (limit),
        .length  (lane_len[i])
      );

      always @(posedge pipe_clk) begin
        c6_head_len[i] <= c5_head_read[i] ? lane_len[i] : 5'd0;
        c6_head_off[i] <= {c5_group, i[1:0]} - c5_head[i];
        c6_chain[i]    <= c5_chain[i];
        c7_chain_len[5*i +: 5]   <= c6_chain_read[i] ? lane_len[i] : 5'd0;
        c7_chain_off[12*i +: 12] <= {c6_group, i[1:0]} - c6_chain[i];
        c7_head_len[5*i +: 5]    <= c6_head_len[i];
        c7_head_off[12*i +: 12]  <= c6_head_off[i];
      end
    end
  endgenerate

  always @(posedge pipe_clk) begin
    if (abort) begin
      c6_valid <= 1'b0;
      c7_valid <= 1'b0;
    end else begin
      c6_valid <= c5_valid && !ext_start;
      c7_valid <= c6_valid && !ext_start;
    end
    c6_group      <= c5_group;
    c6_bytes      <= c5_bytes;
    c6_avail      <= c5_avail;
    c6_last       <= c5_last;
    c6_chain_read <= c5_chain_read;
    c7_group      <= c6_group;
    c7_bytes      <= c6_bytes[31:0];
    c7_last       <= c6_last;
  end

  // C7: SELECT

  wire        sel_found;
  wire [1:0]  sel_lane;
  wire [4:0]  sel_len;
  wire [11:0] sel_off;
  wire        sel_extend;
  wire [2:0]  sel_lit_count;
  wire [31:0] sel_lit_data;
  wire [3:0]  sel_skip;

  spw_lz_select #(
    .COMPARE_BYTES (CB)
  ) u_select (
    .head_len    (c7_head_len),
    .head_off    (c7_head_off),
    .chain_len   (c7_chain_len),
    .chain_off   (c7_chain_off),
    .skip        (skip),
    .group_bytes (c7_bytes),
    .found       (sel_found),
    .lane        (sel_lane),
    .length      (sel_len),
    .offset      (sel_off),
    .extend      (sel_extend),
    .lit_count   (sel_lit_count),
    .lit_data    (sel_lit_data),
    .skip_next   (sel_skip)
  );

  assign select    = adv && c7_valid;
  assign ext_start = select && sel_extend;

  wire sel_emit = sel_found || (sel_lit_count != 3'd0) || c7_last;

  // EXTENSION

  wire        ext_read;
  wire [7:0]  ext_word_a;
  wire [7:0]  ext_word_b;
  wire        ext_active;
  wire        ext_done;
  wire [8:0]  ext_len;
  wire [12:0] ext_end;
  wire        ext_clk;

  spw_clock_gate u_cg_ext (
    .clk     (clk),
    .en      (ext_start | ext_active | rst),
    .test_en (scan_en),
    .gclk    (ext_clk)
  );

  spw_lz_extend #(
    .COMPARE_BYTES (CB)
  ) u_extend (
    .clk         (ext_clk),
    .rst         (abort),
    .start       (ext_start),
    .start_pos   ({c7_group, sel_lane}),
    .start_off   (sel_off),
    .pg_commit   (pg_commit),
    .pg_final    (pg_final),
    .pg_len      (pg_len),
    .pb_busy     (pb_wr_valid),
    .read        (ext_read),
    .read_word_a (ext_word_a),
    .read_word_b (ext_word_b),
    .data0       (capture[0]),
    .data1       (capture[1]),
    .data2       (capture[2]),
    .data3       (capture[3]),
    .active      (ext_active),
    .done        (ext_done),
    .length      (ext_len),
    .match_end   (ext_end)
  );

  wire ext_issue = (state == ST_EXT) && ext_read;

  // DECISION

  reg  [2:0]  dec_count_q;
  reg  [31:0] dec_data_q;
  reg         dec_match_q;
  reg  [8:0]  dec_len_q;
  reg  [11:0] dec_off_q;
  reg         dec_end_q;

  wire stages_empty = !(c2_valid || c3_valid || c4_valid || c5_valid || c6_valid || c7_valid);
  wire dec_free     = !dec_valid_q || dec_ready;
  wire end_load     = running && front_done && stages_empty && dec_free;
  wire dec_taken    = dec_valid_q && dec_ready;
  wire ext_finish   = (state == ST_EXT) && ext_done;
  wire dec_load     = select | end_load | ext_finish;
  wire dec_clk;

  spw_clock_gate u_cg_dec (
    .clk     (clk),
    .en      (dec_load | rst),
    .test_en (scan_en),
    .gclk    (dec_clk)
  );

  always @(posedge dec_clk) begin
    if (ext_finish) begin
      dec_len_q <= ext_len;
    end else if (end_load) begin
      dec_count_q <= 3'd0;
      dec_match_q <= 1'b0;
      dec_end_q   <= 1'b1;
    end else begin
      dec_count_q <= sel_lit_count;
      dec_data_q  <= sel_lit_data;
      dec_match_q <= sel_found;
      dec_len_q   <= {4'd0, sel_len};
      dec_off_q   <= sel_off;
      dec_end_q   <= c7_last && !sel_extend;
    end
  end

  always @(posedge clk) begin
    if (abort)
      dec_valid_q <= 1'b0;
    else if (ext_finish || end_load)
      dec_valid_q <= 1'b1;
    else if (select)
      dec_valid_q <= sel_emit && !sel_extend;
    else if (dec_taken)
      dec_valid_q <= 1'b0;
  end

  assign dec_valid     = dec_valid_q;
  assign dec_lit_count = dec_count_q;
  assign dec_lit_data  = dec_data_q;
  assign dec_match     = dec_match_q;
  assign dec_match_len = dec_len_q;
  assign dec_match_off = dec_off_q;
  assign dec_page_end  = dec_end_q;
  assign pg_release    = dec_taken && dec_end_q;

  // PAGE CONTROL

  wire fill_issue = (state == ST_FILL) && !pb_wr_valid;

  always @(posedge clk) begin
    if (abort) begin
      state     <= ST_CLEAR;
      clear_row <= 7'd0;
    end else begin
      case (state)
        ST_CLEAR: begin
          clear_row <= clear_row + 7'd1;
          if (clear_row == 7'd127)
            state <= ST_GAP;
        end
        ST_GAP: begin
          if (gap_count)
            state <= ST_IDLE;
        end
        ST_IDLE: begin
          if (pg_final || (pg_commit != 13'd0))
            state <= ST_FILL;
        end
        ST_FILL: begin
          if (fill_issue)
            state <= ST_RUN;
        end
        ST_RUN: begin
          if (ext_start)
            state <= ST_EXT;
          else if ((select && c7_last) || end_load)
            state <= ST_END;
        end
        ST_EXT: begin
          if (ext_done)
            state <= ST_FILL;
        end
        ST_END: begin
          if (pg_release)
            state <= ST_GAP;
        end
        default: state <= ST_CLEAR;
      endcase
    end
  end

  always @(posedge clk) begin
    if (abort) begin
      page_tag     <= 4'd0;
      gap_count    <= 1'b0;
      fill_q       <= 1'b0;
      win_read_q   <= 1'b0;
      copy_read_q  <= 4'd0;
      next_group   <= 11'd0;
      win_word     <= 8'd0;
      highest      <= 10'd0;
      highest_none <= 1'b1;
      skip         <= 4'd0;
    end else begin
      gap_count   <= (state == ST_GAP) && !gap_count;
      fill_q      <= fill_issue;
      win_read_q  <= adv && window_read;
      copy_read_q <= {copy_ce[3], copy_ce[2], copy_ce[1], copy_ce[0]} & ~{4{pb_wr_valid}};

      if (pg_release)
        page_tag <= (page_tag == 4'd14) ? 4'd0 : page_tag + 4'd1;

      if (state == ST_IDLE) begin
        next_group   <= 11'd0;
        win_word     <= 8'd0;
        highest_none <= 1'b1;
        skip         <= 4'd0;
      end else if (ext_finish) begin
        next_group <= ext_end[12:2];
        win_word   <= ext_end[11:4];
        skip       <= {2'b00, ext_end[1:0]};
      end else begin
        if (enter)
          next_group <= next_group + 11'd1;
        if (win_shift)
          win_word <= win_word1;
        if (select)
          skip <= sel_skip;
      end

      if (adv && c3_valid && c3_insert) begin
        highest      <= c3_group;
        highest_none <= 1'b0;
      end
    end
  end

  // BUSY AND ACTIVE
  // Active is low while the unit only waits: for a page, for the committed
  // length to cover the next window or extension step, or for u_pack to take a
  // decision. An extension step is followed until its read data has been
  // compared, two cycles after the read.
  reg  [1:0] ext_reads;

  always @(posedge clk) begin
    if (abort)
      ext_reads <= 2'b00;
    else
      ext_reads <= {ext_reads[0], ext_issue};
  end

  wire ext_quiet = !ext_active || ((state == ST_EXT) && !ext_read && (ext_reads == 2'b00) && !ext_done);
  wire run_wait  = (state == ST_RUN) && !fill_q && !adv && !end_load;
  wire idle_wait = (state == ST_IDLE) && !pg_final && (pg_commit == 13'd0);
  wire waiting   = !pb_wr_valid && !dec_taken && !win_read_q && (copy_read_q == 4'd0) && ext_quiet
                && (idle_wait || run_wait || (state == ST_EXT) || (state == ST_END));

  always @(posedge clk) begin
    if (rst) begin
      busy_q   <= 1'b1;
      active_q <= 1'b1;
    end else begin
      busy_q   <= (state != ST_IDLE) || hclear || pb_wr_valid || pg_final || (pg_commit != 13'd0);
      active_q <= hclear || !waiting;
    end
  end

  assign busy        = busy_q;
  assign active      = active_q;
  assign hclear_busy = (state == ST_CLEAR);

  // MEMORY REQUESTS

  // Page-buffer copies: the row assembler's write takes all four and freezes the rest.
  always @* begin
    for (k = 0; k < 4; k = k + 1) begin
      copy_ce[k]   = 1'b0;
      copy_addr[k] = pb_wr_addr;
      if (pb_wr_valid) begin
        copy_ce[k] = 1'b1;
      end else if (fill_issue && k < 3) begin
        copy_ce[k]   = 1'b1;
        copy_addr[k] = win_word + k[7:0];
      end else if (ext_issue) begin
        copy_ce[k]   = 1'b1;
        copy_addr[k] = (k < 2 ? ext_word_a : ext_word_b) + {7'd0, k[0]};
      end else if (adv) begin
        if (k == 3 && window_read) begin
          copy_ce[k]   = 1'b1;
          copy_addr[k] = win_word2;
        end else if (head_cand[k]) begin
          copy_ce[k]   = 1'b1;
          copy_addr[k] = head_value[k][11:4];
        end else if (chain_fetch[k]) begin
          copy_ce[k]   = 1'b1;
          copy_addr[k] = chain_value[k][11:4];
        end
      end
    end
  end

  // Head banks: a frozen cycle reads the held group's rows again, so the data is
  // fresh whenever the pipeline moves on.
  always @* begin
    for (k = 0; k < 4; k = k + 1) begin
      head_ren[k]   = adv ? (c2_valid && bank_read[k]) : (c3_valid && c3_bank_read[k]);
      head_raddr[k] = adv ? bank_row[k] : c3_bank_row[k];
      head_wen[k]   = 1'b0;
      head_waddr[k] = c3_bank_row[k];
      head_wdata[k] = insert_data[k];
      head_wmask[k] = insert_mask[k];
      if (state == ST_CLEAR) begin
        head_wen[k]   = 1'b1;
        head_waddr[k] = clear_row;
        head_wdata[k] = 64'hffff_ffff_ffff_ffff;
        head_wmask[k] = 64'hffff_ffff_ffff_ffff;
      end else if (adv && own_write && c3_bank_read[k]) begin
        head_wen[k] = 1'b1;
      end
    end
  end

  // Chain banks: likewise read again while frozen.
  always @* begin
    for (k = 0; k < 4; k = k + 1) begin
      chain_we[k]   = adv && own_write && (own_bank == k[1:0]);
      chain_ce[k]   = chain_we[k] ||
                      (adv ? chain_read[k] : (c4_valid && c4_chain_read[k]));
      chain_addr[k] = chain_we[k] ? c3_group[9:2] :
                      adv ? chain_row[k] : c4_chain_row[k];
    end
  end

  // MEMORIES

  spw_sram_256x128 u_copy0 (
    .clk (clk_free), .rst (rst), .scan_en (scan_en),
    .ce (copy_ce[0]), .we (pb_wr_valid), .addr (copy_addr[0]), .wdata (pb_wr_data), .rdata (copy_rdata[0]),
    .mb_sel (mb_sel), .mb_ce (mb_ce), .mb_we (mb_we), .mb_addr (mb_addr),
    .mb_wbit (mb_wbit), .mb_cmp (mb_cmp), .mb_ebit (mb_ebit), .mb_fail (mb_fail[0])
  );

  spw_sram_256x128 u_copy1 (
    .clk (clk_free), .rst (rst), .scan_en (scan_en),
    .ce (copy_ce[1]), .we (pb_wr_valid), .addr (copy_addr[1]), .wdata (pb_wr_data), .rdata (copy_rdata[1]),
    .mb_sel (mb_sel), .mb_ce (mb_ce), .mb_we (mb_we), .mb_addr (mb_addr),
    .mb_wbit (mb_wbit), .mb_cmp (mb_cmp), .mb_ebit (mb_ebit), .mb_fail (mb_fail[1])
  );

  spw_sram_256x128 u_copy2 (
    .clk (clk_free), .rst (rst), .scan_en (scan_en),
    .ce (copy_ce[2]), .we (pb_wr_valid), .addr (copy_addr[2]), .wdata (pb_wr_data), .rdata (copy_rdata[2]),
    .mb_sel (mb_sel), .mb_ce (mb_ce), .mb_we (mb_we), .mb_addr (mb_addr),
    .mb_wbit (mb_wbit), .mb_cmp (mb_cmp), .mb_ebit (mb_ebit), .mb_fail (mb_fail[2])
  );

  spw_sram_256x128 u_copy3 (
    .clk (clk_free), .rst (rst), .scan_en (scan_en),
    .ce (copy_ce[3]), .we (pb_wr_valid), .addr (copy_addr[3]), .wdata (pb_wr_data), .rdata (copy_rdata[3]),
    .mb_sel (mb_sel), .mb_ce (mb_ce), .mb_we (mb_we), .mb_addr (mb_addr),
    .mb_wbit (mb_wbit), .mb_cmp (mb_cmp), .mb_ebit (mb_ebit), .mb_fail (mb_fail[3])
  );

  spw_rf_128x64 u_head0 (
    .clk (clk_free), .rst (rst), .scan_en (scan_en),
    .ren (head_ren[0]), .raddr (head_raddr[0]), .rdata (head_rdata[0]),
    .wen (head_wen[0]), .waddr (head_waddr[0]), .wdata (head_wdata[0]), .wmask (head_wmask[0]),
    .mb_sel (mb_sel), .mb_ce (mb_ce), .mb_we (mb_we), .mb_addr (mb_addr),
    .mb_wbit (mb_wbit), .mb_cmp (mb_cmp), .mb_ebit (mb_ebit), .mb_fail (mb_fail[4])
  );

  spw_rf_128x64 u_head1 (
    .clk (clk_free), .rst (rst), .scan_en (scan_en),
    .ren (head_ren[1]), .raddr (head_raddr[1]), .rdata (head_rdata[1]),
    .wen (head_wen[1]), .waddr (head_waddr[1]), .wdata (head_wdata[1]), .wmask (head_wmask[1]),
    .mb_sel (mb_sel), .mb_ce (mb_ce), .mb_we (mb_we), .mb_addr (mb_addr),
    .mb_wbit (mb_wbit), .mb_cmp (mb_cmp), .mb_ebit (mb_ebit), .mb_fail (mb_fail[5])
  );

  spw_rf_128x64 u_head2 (
    .clk (clk_free), .rst (rst), .scan_en (scan_en),
    .ren (head_ren[2]), .raddr (head_raddr[2]), .rdata (head_rdata[2]),
    .wen (head_wen[2]), .waddr (head_waddr[2]), .wdata (head_wdata[2]), .wmask (head_wmask[2]),
    .mb_sel (mb_sel), .mb_ce (mb_ce), .mb_we (mb_we), .mb_addr (mb_addr),
    .mb_wbit (mb_wbit), .mb_cmp (mb_cmp), .mb_ebit (mb_ebit), .mb_fail (mb_fail[6])
  );

  spw_rf_128x64 u_head3 (
    .clk (clk_free), .rst (rst), .scan_en (scan_en),
    .ren (head_ren[3]), .raddr (head_raddr[3]), .rdata (head_rdata[3]),
    .wen (head_wen[3]), .waddr (head_waddr[3]), .wdata (head_wdata[3]), .wmask (head_wmask[3]),
    .mb_sel (mb_sel), .mb_ce (mb_ce), .mb_we (mb_we), .mb_addr (mb_addr),
    .mb_wbit (mb_wbit), .mb_cmp (mb_cmp), .mb_ebit (mb_ebit), .mb_fail (mb_fail[7])
  );

  spw_sram_256x64 u_chain0 (
    .clk (clk_free), .rst (rst), .scan_en (scan_en),
    .ce (chain_ce[0]), .we (chain_we[0]), .addr (chain_addr[0]), .wdata (chain_wdata), .rdata (chain_rdata[0]),
    .mb_sel (mb_sel), .mb_ce (mb_ce), .mb_we (mb_we), .mb_addr (mb_addr),
    .mb_wbit (mb_wbit), .mb_cmp (mb_cmp), .mb_ebit (mb_ebit), .mb_fail (mb_fail[8])
  );

  spw_sram_256x64 u_chain1 (
    .clk (clk_free), .rst (rst), .scan_en (scan_en),
    .ce (chain_ce[1]), .we (chain_we[1]), .addr (chain_addr[1]), .wdata (chain_wdata), .rdata (chain_rdata[1]),
    .mb_sel (mb_sel), .mb_ce (mb_ce), .mb_we (mb_we), .mb_addr (mb_addr),
    .mb_wbit (mb_wbit), .mb_cmp (mb_cmp), .mb_ebit (mb_ebit), .mb_fail (mb_fail[9])
  );

  spw_sram_256x64 u_chain2 (
    .clk (clk_free), .rst (rst), .scan_en (scan_en),
    .ce (chain_ce[2]), .we (chain_we[2]), .addr (chain_addr[2]), .wdata (chain_wdata), .rdata (chain_rdata[2]),
    .mb_sel (mb_sel), .mb_ce (mb_ce), .mb_we (mb_we), .mb_addr (mb_addr),
    .mb_wbit (mb_wbit), .mb_cmp (mb_cmp), .mb_ebit (mb_ebit), .mb_fail (mb_fail[10])
  );

  spw_sram_256x64 u_chain3 (
    .clk (clk_free), .rst (rst), .scan_en (scan_en),
    .ce (chain_ce[3]), .we (chain_we[3]), .addr (chain_addr[3]), .wdata (chain_wdata), .rdata (chain_rdata[3]),
    .mb_sel (mb_sel), .mb_ce (mb_ce), .mb_we (mb_we), .mb_addr (mb_addr),
    .mb_wbit (mb_wbit), .mb_cmp (mb_cmp), .mb_ebit (mb_ebit), .mb_fail (mb_fail[11])
  );

endmodule
