// Register ring node on clk_ring, with the request crossing to the registers.
module spw_ring_node (
  input  wire        clk,
  input  wire        rst,
  input  wire [5:0]  ring_id,

  input  wire        ring_in_valid,
  input  wire        ring_in_sop,
  input  wire [15:0] ring_in_data,
  output reg         ring_out_valid,
  output reg         ring_out_sop,
  output reg  [15:0] ring_out_data,

  input  wire        core_in_reset,

  output reg         rq_req,
  output reg         rq_we,
  output reg  [7:0]  rq_addr,
  output reg  [31:0] rq_wdata,
  input  wire        rq_ack,
  input  wire [1:0]  rq_status,
  input  wire [31:0] rq_rdata
);

  localparam [1:0] TYPE_READ     = 2'd0;
  localparam [1:0] TYPE_WRITE    = 2'd1;
  localparam [1:0] TYPE_RESPONSE = 2'd2;

  localparam [1:0] STATUS_BUSY  = 2'd1;
  localparam [1:0] STATUS_ERROR = 2'd2;

  localparam [1:0] SLOT_FORWARD = 2'd0;
  localparam [1:0] SLOT_EMPTY   = 2'd1;
  localparam [1:0] SLOT_REJECT  = 2'd2;
  localparam [1:0] SLOT_FILL    = 2'd3;

  // CORE DOMAIN LEVELS
  wire ack_level;
  wire core_reset_level;

  spw_sync #(.WIDTH(2)) u_core_sync (
    .clk (clk),
    .d   ({rq_ack, core_in_reset}),
    .q   ({ack_level, core_reset_level})
  );

  // INPUT STAGE
  reg        in_valid_q;
  reg        in_sop_q;
  reg [15:0] in_data_q;
  reg [1:0]  flit_q;   // position of in_data_q within its slot

  always @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      in_sop_q   <= 1'b0;
      in_data_q  <= 16'd0;
      flit_q     <= 2'd0;
    end else begin
      in_valid_q <= ring_in_valid;
      in_sop_q   <= ring_in_sop;
      in_data_q  <= ring_in_data;
      if (ring_in_sop)
        flit_q <= 2'd0;
      else if (flit_q != 2'd3)
        flit_q <= flit_q + 2'd1;
    end
  end

  // SLOT DECISION
  // The decision is taken while the slot's first flit sits in the input stage,
  // so the requester's node number comes straight from the second flit on the
  // input pins to build a BUSY or ERROR header in time.
  reg        pending_q;   // request taken, rest of its flits being collected
  reg        response_q;  // response waiting for an empty slot
  reg [1:0]  mode_q;
  reg [5:0]  source_q;
  reg [7:0]  tag_q;
  reg [1:0]  status_q;
  reg [31:0] rdata_q;

  wire [1:0] in_type     = in_data_q[9:8];
  wire       slot_start  = in_sop_q;
  wire       is_request  = in_valid_q & (in_type == TYPE_READ || in_type == TYPE_WRITE);
  wire       for_me      = is_request & (in_data_q[15:10] == ring_id);
  wire       outstanding = pending_q | rq_req | response_q | ack_level;

  reg [1:0] slot_mode;

  always @(*) begin
    if (!slot_start)
      slot_mode = mode_q;
    else if (for_me && (outstanding || core_reset_level))
      slot_mode = SLOT_REJECT;
    else if (for_me)
      slot_mode = SLOT_EMPTY;
    else if (!in_valid_q && response_q)
      slot_mode = SLOT_FILL;
    else
      slot_mode = SLOT_FORWARD;
  end

  wire take   = slot_start & for_me & ~outstanding & ~core_reset_level;
  wire reject = slot_start & (slot_mode == SLOT_REJECT);
  wire fill   = slot_start & (slot_mode == SLOT_FILL);

  always @(posedge clk) begin
    if (rst)
      mode_q <= SLOT_FORWARD;
    else
      mode_q <= slot_mode;
  end

  // REQUEST CAPTURE
  always @(posedge clk) begin
    if (take) begin
      rq_addr <= in_data_q[7:0];
      rq_we   <= in_type == TYPE_WRITE;
    end

    if (pending_q && flit_q == 2'd1) begin
      source_q <= in_data_q[15:10];
      tag_q    <= in_data_q[7:0];
    end

    if (pending_q && flit_q == 2'd2)
      rq_wdata[31:16] <= in_data_q;

    if (pending_q && flit_q == 2'd3)
      rq_wdata[15:0] <= in_data_q;
  end

  // CROSSING TO THE REGISTERS
  always @(posedge clk) begin
    if (rst) begin
      pending_q  <= 1'b0;
      rq_req     <= 1'b0;
      response_q <= 1'b0;
    end else begin
      if (take)
        pending_q <= 1'b1;
      else if (pending_q && flit_q == 2'd3)
        pending_q <= 1'b0;

      if (pending_q && flit_q == 2'd3)
        rq_req <= 1'b1;
      else if (rq_req && (ack_level || core_reset_level))
        rq_req <= 1'b0;

      if (rq_req && (ack_level || core_reset_level))
        response_q <= 1'b1;
      else if (fill)
        response_q <= 1'b0;
    end
  end

  // An answer that arrives together with the core reset still counts, since
  // the registers have already acted on it.
  always @(posedge clk) begin
    if (rq_req && ack_level) begin
      status_q <= rq_status;
      rdata_q  <= rq_rdata;
    end else if (rq_req && core_reset_level) begin
      status_q <= STATUS_ERROR;
      rdata_q  <= 32'd0;
    end
  end

  // OUTPUT FLIT
  wire [1:0] reject_status = core_reset_level ? STATUS_ERROR : STATUS_BUSY;
  reg  [1:0] reject_status_q;

  always @(posedge clk) begin
    if (reject)
      reject_status_q <= reject_status;
  end

  reg        next_valid;
  reg [15:0] next_data;

  always @(*) begin
    next_valid = in_valid_q;
    next_data  = in_data_q;
    case (slot_mode)
      SLOT_EMPTY: begin
        next_valid = 1'b0;
        next_data  = 16'd0;
      end
      SLOT_REJECT: begin
        next_valid = 1'b1;
        case (flit_q)
          2'd0:    next_data = {ring_in_data[15:10], TYPE_RESPONSE, in_data_q[7:0]};
          2'd1:    next_data = {ring_id, reject_status_q, in_data_q[7:0]};
          default: next_data = 16'd0;
        endcase
      end
      SLOT_FILL: begin
        next_valid = 1'b1;
        case (flit_q)
          2'd0:    next_data = {source_q, TYPE_RESPONSE, rq_addr};
          2'd1:    next_data = {ring_id, status_q, tag_q};
          2'd2:    next_data = rdata_q[31:16];
          default: next_data = rdata_q[15:0];
        endcase
      end
      default: ;
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_sop   <= 1'b0;
      ring_out_data  <= 16'd0;
    end else begin
      ring_out_valid <= next_valid;
      ring_out_sop   <= in_sop_q;
      ring_out_data  <= next_data;
    end
  end

endmodule
