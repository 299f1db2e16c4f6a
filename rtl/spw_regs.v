// Configuration and status registers behind the ring request handshake.
module spw_regs (
  input  wire         clk,
  input  wire         clk_free,
  input  wire         rst,
  input  wire         scan_en,

  // Ring requests
  input  wire         rq_req,
  input  wire         rq_we,
  input  wire [7:0]   rq_addr,
  input  wire [31:0]  rq_wdata,
  output reg          rq_ack,
  output reg  [1:0]   rq_status,
  output reg  [31:0]  rq_rdata,

  // Configuration
  output wire         cfg_enable,
  output wire [5:0]   cfg_columns,
  output wire [127:0] cfg_coltype,
  output wire [39:13] cfg_base,
  output wire [8:0]   cfg_slots,
  output wire [15:0]  cfg_consumer,
  output wire [15:0]  cfg_idle_limit,
  output wire         flush_req,
  output reg          mbist_start,

  // Status levels and events
  input  wire [15:0]  producer,
  input  wire         tp_idle,
  input  wire         ra_busy,
  input  wire         lz_busy,
  input  wire         pk_busy,
  input  wire         ax_busy,
  input  wire         st_drain,
  input  wire         st_ring_full,
  input  wire         st_init,
  input  wire         flush_done_set,
  input  wire         err_batch,
  input  wire         err_column,
  input  wire         err_axi,
  input  wire         drop,

  // MBIST results
  input  wire         mbist_running,
  input  wire         mbist_done,
  input  wire         mbist_pass,
  input  wire [13:0]  mbist_fail_mask,

  output wire         busy
);

  // REGISTER ADDRESSES
  localparam [7:0] ADDR_ID           = 8'h00;
  localparam [7:0] ADDR_CTRL         = 8'h01;
  localparam [7:0] ADDR_STATUS       = 8'h02;
  localparam [7:0] ADDR_ERROR        = 8'h03;
  localparam [7:0] ADDR_SCHEMA       = 8'h04;
  localparam [7:0] ADDR_COLTYPE0     = 8'h05;
  localparam [7:0] ADDR_COLTYPE1     = 8'h06;
  localparam [7:0] ADDR_COLTYPE2     = 8'h07;
  localparam [7:0] ADDR_COLTYPE3     = 8'h08;
  localparam [7:0] ADDR_BASE_LO      = 8'h09;
  localparam [7:0] ADDR_BASE_HI      = 8'h0A;
  localparam [7:0] ADDR_SLOTS        = 8'h0B;
  localparam [7:0] ADDR_CONSUMER     = 8'h0C;
  localparam [7:0] ADDR_PRODUCER     = 8'h0D;
  localparam [7:0] ADDR_IDLE_LIMIT   = 8'h0E;
  localparam [7:0] ADDR_DROPPED      = 8'h0F;
  localparam [7:0] ADDR_MBIST_CTRL   = 8'h10;
  localparam [7:0] ADDR_MBIST_STATUS = 8'h11;

  localparam [31:0] ID_VALUE = 32'h5350_5701;

  localparam [1:0] STATUS_OK          = 2'd0;
  localparam [1:0] STATUS_BAD_ADDRESS = 2'd3;

  // REQUEST HANDSHAKE
  wire req_level;

  spw_sync u_req_sync (
    .clk (clk_free),
    .d   (rq_req),
    .q   (req_level)
  );

  // A request raised before or during reset is never served. The level must be
  // seen low once after reset before a high level counts as a new request.
  reg seen_low;

  always @(posedge clk) begin
    if (rst)
      seen_low <= 1'b0;
    else if (!req_level)
      seen_low <= 1'b1;
  end

  wire access = req_level & seen_low & ~rq_ack;
  wire write  = access & rq_we;

  always @(posedge clk) begin
    if (rst)
      rq_ack <= 1'b0;
    else if (access)
      rq_ack <= 1'b1;
    else if (!req_level)
      rq_ack <= 1'b0;
  end

  assign busy = req_level | rq_ack | ~seen_low;

  // ADDRESS DECODE
  wire hit_ctrl        = rq_addr == ADDR_CTRL;
  wire hit_error       = rq_addr == ADDR_ERROR;
  wire hit_schema      = rq_addr == ADDR_SCHEMA;
  wire hit_coltype0    = rq_addr == ADDR_COLTYPE0;
  wire hit_coltype1    = rq_addr == ADDR_COLTYPE1;
  wire hit_coltype2    = rq_addr == ADDR_COLTYPE2;
  wire hit_coltype3    = rq_addr == ADDR_COLTYPE3;
  wire hit_base_lo     = rq_addr == ADDR_BASE_LO;
  wire hit_base_hi     = rq_addr == ADDR_BASE_HI;
  wire hit_slots       = rq_addr == ADDR_SLOTS;
  wire hit_consumer    = rq_addr == ADDR_CONSUMER;
  wire hit_idle_limit  = rq_addr == ADDR_IDLE_LIMIT;
  wire hit_mbist_ctrl  = rq_addr == ADDR_MBIST_CTRL;
  wire listed          = rq_addr <= ADDR_MBIST_STATUS;

  // STATUS LEVELS
  reg enable_q;
  reg flush_done_q;

  wire status_busy = ~tp_idle | ra_busy | (lz_busy & ~st_init) | pk_busy | ax_busy;
  wire locked      = enable_q | status_busy;
  wire locked_hit  = hit_schema | hit_coltype0 | hit_coltype1 | hit_coltype2 | hit_coltype3 | hit_base_lo | hit_base_hi | hit_slots;

  wire write_locked   = write & locked_hit & locked;
  wire write_config   = write & ~locked;
  wire mbist_request  = write & hit_mbist_ctrl & rq_wdata[0];
  wire mbist_refused  = mbist_request & locked;

  // The flush leaves in the cycle of the write itself, so that it covers
  // exactly the beats accepted up to the edge at which the write is made.
  assign flush_req = write & hit_ctrl & rq_wdata[1];

  // CONTROL AND EVENTS
  reg [4:0]  error_q;
  reg [15:0] dropped_q;

  wire [4:0] error_set   = {write_locked, mbist_refused, err_axi, err_column, err_batch};
  wire [4:0] error_clear = (write & hit_error) ? rq_wdata[4:0] : 5'd0;

  always @(posedge clk) begin
    if (rst) begin
      enable_q     <= 1'b0;
      mbist_start  <= 1'b0;
      flush_done_q <= 1'b0;
      error_q      <= 5'd0;
      dropped_q    <= 16'd0;
    end else begin
      if (write & hit_ctrl)
        enable_q <= rq_wdata[0];

      mbist_start <= mbist_request & ~locked;

      if (flush_req)
        flush_done_q <= 1'b0;
      else if (flush_done_set)
        flush_done_q <= 1'b1;

      error_q <= (error_q & ~error_clear) | error_set;

      if (drop && dropped_q != 16'hFFFF)
        dropped_q <= dropped_q + 16'd1;
    end
  end

  // CONFIGURATION BANK
  // Loaded only by ring writes, so it sits behind a gate of its own.
  wire clk_cfg;

  spw_clock_gate u_cg_cfg (
    .clk     (clk),
    .en      (write | rst),
    .test_en (scan_en),
    .gclk    (clk_cfg)
  );

  reg [5:0]  schema_q;
  reg [31:0] coltype0_q;
  reg [31:0] coltype1_q;
  reg [31:0] coltype2_q;
  reg [31:0] coltype3_q;
  reg [31:13] base_lo_q;
  reg [7:0]  base_hi_q;
  reg [8:0]  slots_q;
  reg [15:0] consumer_q;
  reg [15:0] idle_limit_q;

  always @(posedge clk_cfg) begin
    if (rst) begin
      schema_q     <= 6'd1;
      coltype0_q   <= 32'd0;
      coltype1_q   <= 32'd0;
      coltype2_q   <= 32'd0;
      coltype3_q   <= 32'd0;
      base_lo_q    <= 19'd0;
      base_hi_q    <= 8'd0;
      slots_q      <= 9'd1;
      consumer_q   <= 16'd0;
      idle_limit_q <= 16'd1024;
    end else begin
      if (write_config & hit_schema)
        schema_q <= rq_wdata[5:0];
      if (write_config & hit_coltype0)
        coltype0_q <= rq_wdata;
      if (write_config & hit_coltype1)
        coltype1_q <= rq_wdata;
      if (write_config & hit_coltype2)
        coltype2_q <= rq_wdata;
      if (write_config & hit_coltype3)
        coltype3_q <= rq_wdata;
      if (write_config & hit_base_lo)
        base_lo_q <= rq_wdata[31:13];
      if (write_config & hit_base_hi)
        base_hi_q <= rq_wdata[7:0];
      if (write_config & hit_slots)
        slots_q <= rq_wdata[8:0];
      if (write & hit_consumer)
        consumer_q <= rq_wdata[15:0];
      if (write & hit_idle_limit)
        idle_limit_q <= rq_wdata[15:0];
    end
  end

  // CONFIGURATION OUTPUTS
  assign cfg_enable     = enable_q;
  assign cfg_columns    = (schema_q == 6'd0) ? 6'd1 : (schema_q > 6'd32) ? 6'd32 : schema_q;
  assign cfg_coltype    = {coltype3_q, coltype2_q, coltype1_q, coltype0_q};
  assign cfg_base       = {base_hi_q, base_lo_q};
  assign cfg_slots      = (slots_q == 9'd0) ? 9'd1 : (slots_q > 9'd256) ? 9'd256 : slots_q;
  assign cfg_consumer   = consumer_q;
  assign cfg_idle_limit = idle_limit_q;

  // READ DATA
  reg [31:0] read_value;

  always @(*) begin
    case (rq_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CTRL:         read_value = {31'd0, enable_q};
      ADDR_STATUS:       read_value = {26'd0, mbist_running, st_init, flush_done_q, st_ring_full, st_drain, status_busy};
      ADDR_ERROR:        read_value = {27'd0, error_q};
      ADDR_SCHEMA:       read_value = {26'd0, schema_q};
      ADDR_COLTYPE0:     read_value = coltype0_q;
      ADDR_COLTYPE1:     read_value = coltype1_q;
      ADDR_COLTYPE2:     read_value = coltype2_q;
      ADDR_COLTYPE3:     read_value = coltype3_q;
      ADDR_BASE_LO:      read_value = {base_lo_q, 13'd0};
      ADDR_BASE_HI:      read_value = {24'd0, base_hi_q};
      ADDR_SLOTS:        read_value = {23'd0, slots_q};
      ADDR_CONSUMER:     read_value = {16'd0, consumer_q};
      ADDR_PRODUCER:     read_value = {16'd0, producer};
      ADDR_IDLE_LIMIT:   read_value = {16'd0, idle_limit_q};
      ADDR_DROPPED:      read_value = {16'd0, dropped_q};
      ADDR_MBIST_STATUS: read_value = {2'd0, mbist_fail_mask, 13'd0, mbist_pass, mbist_done, mbist_running};
      default:           read_value = 32'd0;
    endcase
  end

  // RESPONSE
  always @(posedge clk) begin
    if (access) begin
      rq_status <= listed ? STATUS_OK : STATUS_BAD_ADDRESS;
      rq_rdata  <= (listed && !rq_we) ? read_value : 32'd0;
    end
  end

endmodule
