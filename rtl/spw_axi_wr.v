// AXI4 write master: page bursts, header-last ordering, slot ring and drain.
module spw_axi_wr (
  input  wire         clk,
  input  wire         rst,
  input  wire         cold,
  input  wire         scan_en,

  // AXI4 write
  output wire [3:0]   axi_awid,
  output wire [39:0]  axi_awaddr,
  output wire [7:0]   axi_awlen,
  output wire [2:0]   axi_awsize,
  output wire [1:0]   axi_awburst,
  output wire         axi_awlock,
  output wire [3:0]   axi_awcache,
  output wire [2:0]   axi_awprot,
  output wire         axi_awvalid,
  input  wire         axi_awready,
  output reg  [127:0] axi_wdata,
  output reg  [15:0]  axi_wstrb,
  output reg          axi_wlast,
  output wire         axi_wvalid,
  input  wire         axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]   axi_bid,        // every burst uses ID 0
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [1:0]   axi_bresp,
  input  wire         axi_bvalid,
  output wire         axi_bready,

  // Sequence beats and page descriptor from u_pack
  input  wire         st_valid,
  output wire         st_ready,
  input  wire [127:0] st_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [4:0]   st_bytes,       // a full beat is kept as 0
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         st_last,
  input  wire         pd_valid,
  output wire         pd_ready,
  input  wire [15:0]  pd_rows,
  input  wire [12:0]  pd_ulen,
  input  wire [12:0]  pd_clen,
  input  wire [2:0]   pd_flags,

  // Configuration
  input  wire         cfg_enable,
  input  wire [39:13] cfg_base,
  input  wire [8:0]   cfg_slots,
  input  wire [15:0]  cfg_consumer,

  // Page events
  input  wire         pg_closed,
  input  wire         flush_mark,

  // Status
  output reg  [15:0]  producer,
  output wire         st_drain,
  output reg          st_ring_full,
  output reg          flush_done_set,
  output reg          err_axi,
  output reg          busy,
  output reg          active
);

  localparam [1:0] PHASE_IDLE   = 2'd0;
  localparam [1:0] PHASE_DATA   = 2'd1;  // data bursts being issued
  localparam [1:0] PHASE_RESP   = 2'd2;  // waiting for the data responses and the descriptor
  localparam [1:0] PHASE_HEADER = 2'd3;  // header address issued, header beat not yet loaded

  // CHANNEL STATE
  // Kept through a core reset until the drain ends, cleared at once by a cold reset.
  reg        aw_valid_q;
  reg        w_valid_q;
  reg        bready_q;
  reg        b_fire_q;
  reg  [3:0] wr_ptr_q;       // next free beat entry
  reg  [3:0] assign_ptr_q;   // beats up to here belong to issued bursts
  reg  [3:0] open_ptr_q;     // beats up to here belong to accepted bursts
  reg  [3:0] rd_ptr_q;       // next beat to send
  reg  [7:0] burst_end_q;    // entry is the last beat of its burst
  reg  [2:0] outstanding_q;  // bursts issued and not yet answered
  reg        header_owed_q;  // header address accepted, its beat not yet loaded
  reg        drain_q;

  // PAGE STATE
  reg  [1:0]  phase_q;
  reg  [3:0]  cur_count_q;   // unassigned beats of the page being written
  reg         cur_done_q;    // its last beat is in the buffer
  reg  [3:0]  next_count_q;  // beats of the following page
  reg         next_done_q;
  reg  [26:0] slot_base_q;   // address bits 39:13 of the page's slot
  reg  [8:0]  beat_off_q;    // next data beat, counted from the slot base
  reg  [7:0]  slot_q;
  reg  [31:0] seq_q;
  reg         page_err_q;
  reg         header_valid_q;
  reg         header_resp_q; // the next response belongs to a header
  reg         ring_full_q;
  reg  [3:0]  open_pages_q;
  reg         flush_wait_q;
  reg  [3:0]  flush_left_q;

  wire halt = rst | drain_q;

  // STREAM INTAKE
  wire full    = (wr_ptr_q[2:0] == rd_ptr_q[2:0]) & (wr_ptr_q[3] != rd_ptr_q[3]);
  wire st_take = st_valid & st_ready;
  wire to_cur  = st_take & ~cur_done_q;
  wire to_next = st_take & cur_done_q;

  // A third page waits in u_pack until the current page's last beat is assigned.
  assign st_ready = ~halt & ~full & ~next_done_q;

  // BURST PLANNING
  // Bursts end on 128-byte lines, which also keeps them inside 256 bytes.
  wire [3:0] line_room   = 4'd8 - {1'b0, beat_off_q[2:0]};
  wire       line_ready  = (cur_count_q >= line_room);
  wire [3:0] burst_beats = line_ready ? line_room : cur_count_q;
  wire       data_issue  = (phase_q == PHASE_DATA) & ~aw_valid_q & ~outstanding_q[2] & ~halt & (line_ready | (cur_done_q & (cur_count_q != 4'd0)));
  wire       page_issued = data_issue & cur_done_q & (burst_beats == cur_count_q);
  wire       head_issue  = (phase_q == PHASE_RESP) & ~aw_valid_q & (outstanding_q == 3'd0) & header_valid_q & ~halt;
  wire       aw_load     = data_issue | head_issue;
  wire [2:0] burst_last  = assign_ptr_q[2:0] + burst_beats[2:0] - 3'd1;

  wire page_start_wait = (phase_q == PHASE_IDLE) & (cur_count_q != 4'd0);
  wire page_start      = page_start_wait & ~halt & cfg_enable & ~ring_full_q;

  // CHANNEL IDLE
  wire beat_ready = (rd_ptr_q != open_ptr_q);
  wire chan_idle  = ~aw_valid_q & ~w_valid_q & ~beat_ready & ~header_owed_q & (outstanding_q == 3'd0) & ~b_fire_q;
  wire chan_clear = cold | (halt & chan_idle);

  // ADDRESS CHANNEL
  // A new address is loaded only into an empty register, so AWREADY reaches
  // no more than the valid flop and the pointer that opens the burst.
  reg  [35:0] aw_addr_q;
  reg  [2:0]  aw_len_q;
  reg         aw_header_q;
  wire        aw_clk;
  wire        aw_take = aw_valid_q & axi_awready;

  // The AW and W payload gates open on the master's own reset, not on the core
  // reset, because an offered address or beat must hold through the drain.
  spw_clock_gate u_cg_aw (
    .clk     (clk),
    .en      (aw_load | chan_clear),
    .test_en (scan_en),
    .gclk    (aw_clk)
  );

  always @(posedge aw_clk) begin
    aw_addr_q   <= head_issue ? {slot_base_q, 9'd0} : {slot_base_q, beat_off_q};
    aw_len_q    <= head_issue ? 3'd0 : burst_beats[2:0] - 3'd1;
    aw_header_q <= head_issue;
  end

  // DATA CHANNEL
  wire [127:0] buf_data;
  wire         buf_last;
  wire [3:0]   buf_bytes;
  wire         w_open     = ~w_valid_q | axi_wready;
  wire         beat_load  = w_open & beat_ready;
  wire         head_load  = ~w_valid_q & header_owed_q & ~beat_ready;
  wire         w_load     = beat_load | head_load;
  wire         w_clk;

  spw_axi_wr_beats u_beats (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .wr_en    (st_take),
    .wr_index (wr_ptr_q[2:0]),
    .wr_data  (st_data),
    .wr_last  (st_last),
    .wr_bytes (st_bytes[3:0]),
    .rd_index (rd_ptr_q[2:0]),
    .rd_data  (buf_data),
    .rd_last  (buf_last),
    .rd_bytes (buf_bytes)
  );

  reg  [15:0] last_strobes;
  integer lane;

  always @* begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      last_strobes[lane] = (buf_bytes == 4'd0) | (lane[3:0] < buf_bytes);
    end
  end

  // HEADER BEAT
  reg  [15:0] header_rows;
  reg  [12:0] header_ulen;
  reg  [12:0] header_clen;
  reg  [2:0]  header_flags;
  wire        header_clk;
  wire        pd_take = pd_valid & pd_ready;

  assign pd_ready = ~header_valid_q & ~halt;

  spw_clock_gate u_cg_header (
    .clk     (clk),
    .en      (pd_take | rst),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always @(posedge header_clk) begin
    header_rows  <= pd_rows;
    header_ulen  <= pd_ulen;
    header_clen  <= pd_clen;
    header_flags <= pd_flags;
  end

  wire [127:0] header_beat = {16'h5057, 11'd0, header_flags, page_err_q, 1'b1, seq_q, 3'd0, header_clen, 3'd0, header_ulen, 16'd8, header_rows};

  // Beats loaded during a drain carry no strobes, so nothing of them is written.
  spw_clock_gate u_cg_w (
    .clk     (clk),
    .en      (w_load | chan_clear),
    .test_en (scan_en),
    .gclk    (w_clk)
  );

  always @(posedge w_clk) begin
    axi_wdata <= head_load ? header_beat : buf_data;
    axi_wstrb <= halt ? 16'h0000 : (head_load | ~buf_last) ? 16'hFFFF : last_strobes;
    axi_wlast <= head_load | burst_end_q[rd_ptr_q[2:0]];
  end

  // CHANNEL CONTROL

  always @(posedge clk) begin
    bready_q  <= ~cold;
    b_fire_q  <= axi_bvalid & bready_q & ~cold;
    err_axi   <= axi_bvalid & bready_q & ~cold & (axi_bresp != 2'b00);
    if (chan_clear) begin
      aw_valid_q    <= 1'b0;
      w_valid_q     <= 1'b0;
      wr_ptr_q      <= 4'd0;
      assign_ptr_q  <= 4'd0;
      open_ptr_q    <= 4'd0;
      rd_ptr_q      <= 4'd0;
      outstanding_q <= 3'd0;
      header_owed_q <= 1'b0;
    end else begin
      aw_valid_q    <= aw_load | (aw_valid_q & ~axi_awready);
      w_valid_q     <= w_load | (w_valid_q & ~axi_wready);
      wr_ptr_q      <= wr_ptr_q + {3'b000, st_take};
      assign_ptr_q  <= assign_ptr_q + (data_issue ? burst_beats : 4'd0);
      rd_ptr_q      <= rd_ptr_q + {3'b000, beat_load};
      outstanding_q <= outstanding_q + {2'b00, aw_load} - {2'b00, b_fire_q};
      if (aw_take & ~aw_header_q) begin
        open_ptr_q <= assign_ptr_q;
      end
      header_owed_q <= (header_owed_q & ~head_load) | (aw_take & aw_header_q);
    end
    drain_q <= ~cold & halt & ~chan_idle;
  end

  integer entry;

  always @(posedge clk) begin
    for (entry = 0; entry < 8; entry = entry + 1) begin
      if (st_take & (wr_ptr_q[2:0] == entry[2:0])) begin
        burst_end_q[entry] <= 1'b0;
      end else if (data_issue & (burst_last == entry[2:0])) begin
        burst_end_q[entry] <= 1'b1;
      end
    end
  end

  // PAGE CONTROL
  wire        header_ack = b_fire_q & header_resp_q & ~halt;
  wire        page_close = head_load & ~halt;
  wire [31:0] seq_next   = page_close ? seq_q + 32'd1 : seq_q;
  wire [8:0]  slot_step  = {1'b0, slot_q} + 9'd1;
  wire [3:0]  open_next  = open_pages_q + {3'b000, pg_closed} - {3'b000, header_ack};

  always @(posedge clk) begin
    if (rst) begin
      phase_q        <= PHASE_IDLE;
      cur_count_q    <= 4'd0;
      cur_done_q     <= 1'b0;
      next_count_q   <= 4'd0;
      next_done_q    <= 1'b0;
      beat_off_q     <= 9'd0;
      slot_q         <= 8'd0;
      seq_q          <= 32'd0;
      producer       <= 16'd0;
      page_err_q     <= 1'b0;
      header_valid_q <= 1'b0;
      header_resp_q  <= 1'b0;
      ring_full_q    <= 1'b0;
      open_pages_q   <= 4'd0;
      flush_wait_q   <= 1'b0;
      flush_left_q   <= 4'd0;
      flush_done_set <= 1'b0;
      st_ring_full   <= 1'b0;
    end else begin
      // Phase
      if (page_start) begin
        phase_q <= PHASE_DATA;
      end else if (page_issued) begin
        phase_q <= PHASE_RESP;
      end else if (head_issue) begin
        phase_q <= PHASE_HEADER;
      end else if (page_close) begin
        phase_q <= PHASE_IDLE;
      end

      // Beat counts of the current and the following page
      if (page_issued) begin
        cur_count_q  <= next_count_q + {3'b000, to_next};
        cur_done_q   <= next_done_q | (to_next & st_last);
        next_count_q <= 4'd0;
        next_done_q  <= 1'b0;
      end else begin
        cur_count_q  <= cur_count_q + {3'b000, to_cur} - (data_issue ? burst_beats : 4'd0);
        cur_done_q   <= cur_done_q | (to_cur & st_last);
        next_count_q <= next_count_q + {3'b000, to_next};
        next_done_q  <= next_done_q | (to_next & st_last);
      end

      // Slot and data offset
      if (page_start) begin
        beat_off_q <= 9'd1;
        page_err_q <= 1'b0;
      end else if (data_issue) begin
        beat_off_q <= beat_off_q + {5'd0, burst_beats};
      end
      if (err_axi & ~header_resp_q) begin
        page_err_q <= 1'b1;
      end
      if (page_close) begin
        slot_q <= (slot_step == cfg_slots) ? 8'd0 : slot_step[7:0];
      end
      seq_q <= seq_next;

      // Header bookkeeping
      if (pd_take) begin
        header_valid_q <= 1'b1;
      end else if (page_close) begin
        header_valid_q <= 1'b0;
      end
      if (head_issue) begin
        header_resp_q <= 1'b1;
      end else if (b_fire_q) begin
        header_resp_q <= 1'b0;
      end
      if (header_ack) begin
        producer <= producer + 16'd1;
      end

      // Ring space, seen from the sequence number of the next page to start
      ring_full_q  <= ((seq_next[15:0] - cfg_consumer) == {7'd0, cfg_slots});
      st_ring_full <= (phase_q == PHASE_IDLE) & (cur_count_q != 4'd0) & ring_full_q;

      // Flush tracking
      open_pages_q <= open_next;
      if (flush_mark) begin
        flush_wait_q <= 1'b1;
        flush_left_q <= open_next;
      end else if (flush_wait_q & (flush_left_q == 4'd0)) begin
        flush_wait_q <= 1'b0;
      end else if (header_ack & (flush_left_q != 4'd0)) begin
        flush_left_q <= flush_left_q - 4'd1;
      end
      flush_done_set <= ~flush_mark & flush_wait_q & (flush_left_q == 4'd0);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      slot_base_q <= 27'd0;
    end else if (page_start) begin
      slot_base_q <= cfg_base + {19'd0, slot_q};
    end
  end

  // BUSY AND ACTIVE
  // Busy feeds STATUS.BUSY. Active opens the unit gate and is low while the
  // unit only waits: for beats or the descriptor from u_pack, for AWREADY,
  // WREADY or a response, or for headers still owed to closed pages. Those
  // events open the gate by themselves. A page that is ready to start but held
  // by ENABLE or a full ring keeps the clock, since register writes do not wake
  // the unit. A cold reset keeps active high one edge past its end, so that
  // BREADY rises.
  wire moving  = aw_load | aw_take | w_load | (w_valid_q & axi_wready) | b_fire_q | axi_bvalid
               | st_take | pd_take | pg_closed | flush_mark;
  wire pending = page_start_wait | st_ring_full | flush_done_set | (flush_wait_q & (flush_left_q == 4'd0));
  wire waiting = ~halt & ~cold & bready_q & ~moving & ~pending;

  always @(posedge clk) begin
    busy    <= (phase_q != PHASE_IDLE) | (wr_ptr_q != rd_ptr_q) | ~chan_idle | header_valid_q | header_resp_q | flush_wait_q | (open_pages_q != 4'd0) | drain_q | st_take | pd_take | cold;
    active  <= ~waiting;
  end

  // OUTPUTS
  assign axi_awid    = 4'd0;
  assign axi_awaddr  = {aw_addr_q, 4'd0};
  assign axi_awlen   = {5'd0, aw_len_q};
  assign axi_awsize  = 3'd4;
  assign axi_awburst = 2'b01;
  assign axi_awlock  = 1'b0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot  = 3'd0;
  assign axi_awvalid = aw_valid_q;
  assign axi_wvalid  = w_valid_q;
  assign axi_bready  = bready_q;
  assign st_drain    = drain_q;

endmodule
