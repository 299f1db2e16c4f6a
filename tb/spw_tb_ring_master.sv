`timescale 1ns/1ps

module spw_tb_ring_master (
  input  logic        clk,
  input  logic        rst_ring_n,
  input  logic [5:0]  ring_id,
  output logic        ring_in_valid,
  output logic        ring_in_sop,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_sop,
  input  logic [15:0] ring_out_data
);

  localparam int SLOT_EMPTY   = 0;
  localparam int SLOT_FOREIGN = 1;
  localparam int SLOT_REQUEST = 2;

  localparam int STATUS_OK      = 0;
  localparam int STATUS_BUSY    = 1;
  localparam int STATUS_ERROR   = 2;
  localparam int STATUS_BAD     = 3;

  typedef struct {
    bit [15:0] flit [4];
    int        kind;
    int        tag;
  } packet_t;

  typedef struct {
    bit        write;
    bit [7:0]  addr;
    bit [31:0] wdata;
    bit        answered;
    bit [1:0]  status;
    bit [31:0] rdata;
  } request_t;

  // SETTINGS
  bit [5:0] bench_id;
  int       foreign_percent;
  bit       enabled;
  longint   force_slot_edge;

  // STATE
  packet_t   tx_queue [$];
  packet_t   slot;
  request_t  requests [int];
  int        next_tag;
  int        phase;
  longint    edge_count;
  bit        hist_valid [8];
  bit        hist_sop [8];
  bit [15:0] hist_data [8];
  int        hist_kind [8];
  int        hist_tag [8];
  int        out_kind;
  int        out_tag;
  int        out_index;
  bit        out_packet;
  bit [15:0] out_flit [4];
  longint    ring_a;
  longint    ring_r;
  bit        ring_low;
  bit        lock;
  longint    slot_edge;
  longint    request_edge;
  int        foreign_sent;
  int        foreign_seen;
  int        responses;
  bit [31:0] rng;
  int        failures;

  initial begin
    bench_id = 6'h3e;
    foreign_percent = 15;
    enabled = 0;
    force_slot_edge = -1;
    next_tag = 1;
    phase = 0;
    edge_count = 0;
    for (int i = 0; i < 8; i++) begin
      hist_valid[i] = 0;
      hist_sop[i] = 0;
      hist_data[i] = 0;
      hist_kind[i] = SLOT_EMPTY;
      hist_tag[i] = 0;
    end
    out_kind = SLOT_EMPTY;
    out_tag = 0;
    out_index = 0;
    out_packet = 0;
    ring_a = -100;
    ring_r = -100;
    ring_low = 0;
    lock = 0;
    slot_edge = 0;
    request_edge = 0;
    foreign_sent = 0;
    foreign_seen = 0;
    responses = 0;
    rng = 32'h0bad_cafe;
    failures = 0;
    slot.kind = SLOT_EMPTY;
    slot.tag = 0;
    for (int i = 0; i < 4; i++) slot.flit[i] = 0;
    ring_in_valid = 0;
    ring_in_sop = 0;
    ring_in_data = 0;
  end

  function automatic void fail(string msg);
    failures++;
    $display("BENCH FAIL ring: %s (ring edge %0d, t=%0.3f ns)", msg, edge_count, $realtime);
  endfunction

  function automatic int unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic void seed(int unsigned value);
    rng = value ^ 32'h5bd1_e995;
    if (rng == 0) rng = 32'h1;
  endfunction

  function automatic int queue_request(bit write, bit [7:0] addr, bit [31:0] wdata);
    packet_t packet;
    request_t request;
    int tag;
    tag = next_tag;
    next_tag = next_tag == 255 ? 1 : next_tag + 1;
    packet.flit[0] = {ring_id, write ? 2'd1 : 2'd0, addr};
    packet.flit[1] = {bench_id, 2'd0, 8'(tag)};
    packet.flit[2] = write ? wdata[31:16] : 16'h0;
    packet.flit[3] = write ? wdata[15:0] : 16'h0;
    packet.kind = SLOT_REQUEST;
    packet.tag = tag;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.answered = 0;
    request.status = 0;
    request.rdata = 0;
    requests[tag] = request;
    tx_queue.push_back(packet);
    return tag;
  endfunction

  task automatic await_response(int tag, output bit [1:0] status, output bit [31:0] rdata);
    int waited;
    waited = 0;
    while (!requests[tag].answered && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (!requests[tag].answered) begin
      fail($sformatf("no response to request %0d (address %h)", tag, requests[tag].addr));
      status = 2'd3;
      rdata = 32'hDEAD_BEEF;
    end else begin
      status = requests[tag].status;
      rdata = requests[tag].rdata;
    end
    requests.delete(tag);
  endtask

  task automatic acquire();
    while (lock) @(negedge clk);
    lock = 1;
  endtask

  function automatic void release_lock();
    lock = 0;
  endfunction

  // One request and its response, the ring held for the whole exchange.
  task automatic transact(bit write, bit [7:0] addr, bit [31:0] wdata, output bit [1:0] status, output bit [31:0] rdata);
    int tag;
    tag = queue_request(write, addr, wdata);
    await_response(tag, status, rdata);
  endtask

  task automatic access(bit write, bit [7:0] addr, bit [31:0] wdata, output bit [1:0] status, output bit [31:0] rdata);
    acquire();
    transact(write, addr, wdata, status, rdata);
    release_lock();
  endtask

  always @(posedge clk) edge_count++;

  // SLOT SOURCE
  always @(negedge clk) begin
    longint upcoming;
    int index;
    upcoming = edge_count + 1;
    if (upcoming == force_slot_edge)
      phase = 0;
    if (phase == 0) begin
      slot.kind = SLOT_EMPTY;
      slot.tag = 0;
      for (int i = 0; i < 4; i++) slot.flit[i] = 16'(next_random());
      if (tx_queue.size() > 0 && force_slot_edge <= upcoming) begin
        slot = tx_queue.pop_front();
        request_edge = upcoming;
      end else if (enabled && int'(next_random() % 100) < foreign_percent) begin
        bit [5:0] dest;
        dest = 6'(next_random());
        while (dest == ring_id || dest == bench_id) dest = dest + 6'd1;
        slot.kind = SLOT_FOREIGN;
        slot.flit[0] = {dest, 2'(next_random() % 3), 8'(next_random())};
        foreign_sent++;
      end
      slot_edge = upcoming;
    end
    ring_in_sop = phase == 0;
    ring_in_valid = slot.kind != SLOT_EMPTY;
    ring_in_data = slot.flit[phase];
    index = int'(upcoming & 7);
    hist_valid[index] = ring_in_valid;
    hist_sop[index] = ring_in_sop;
    hist_data[index] = ring_in_data;
    hist_kind[index] = slot.kind;
    hist_tag[index] = slot.tag;
    phase = (phase + 1) % 4;
  end

  function automatic void take_packet();
    bit [5:0] dest;
    bit [1:0] kind;
    bit [7:0] addr;
    bit [5:0] source;
    bit [1:0] status;
    int tag;
    bit [31:0] data;
    dest = out_flit[0][15:10];
    kind = out_flit[0][9:8];
    addr = out_flit[0][7:0];
    source = out_flit[1][15:10];
    status = out_flit[1][9:8];
    tag = int'(out_flit[1][7:0]);
    data = {out_flit[2], out_flit[3]};
    if (out_kind == SLOT_FOREIGN) begin
      foreign_seen++;
      return;
    end
    if (dest != bench_id || kind != 2'd2 || source != ring_id) begin
      fail($sformatf("node put a packet %h %h %h %h that is no response to this host", out_flit[0], out_flit[1], out_flit[2], out_flit[3]));
      return;
    end
    if (!requests.exists(tag)) begin
      fail($sformatf("response with unknown tag %0d (%0d waiting, flits %h %h %h %h)", tag, requests.size(), out_flit[0], out_flit[1], out_flit[2], out_flit[3]));
      return;
    end
    if (requests[tag].answered)
      fail($sformatf("second response for tag %0d", tag));
    if (addr != requests[tag].addr)
      fail($sformatf("response address %h for request address %h", addr, requests[tag].addr));
    if (out_kind == SLOT_REQUEST) begin
      if (status != 2'(STATUS_BUSY) && status != 2'(STATUS_ERROR))
        fail($sformatf("status %0d returned in the request's own slot", status));
      if (tag != out_tag)
        fail($sformatf("slot of request %0d reused for the response of %0d", out_tag, tag));
    end else begin
      if (status == 2'(STATUS_BUSY) || status == 2'(STATUS_ERROR))
        fail($sformatf("status %0d returned in a later slot, not at once", status));
      if (status == 2'(STATUS_OK) && requests[tag].write && data != 0)
        fail($sformatf("write response carries data %h", data));
    end
    requests[tag].answered = 1;
    requests[tag].status = status;
    requests[tag].rdata = data;
    responses++;
  endfunction

  // NODE OUTPUT
  always @(posedge clk) begin
    int index;
    bit in_reset;
    index = int'((edge_count - 2) & 7);
    if (!rst_ring_n && !ring_low) begin
      ring_low = 1;
      ring_a = edge_count;
    end
    if (rst_ring_n && ring_low) begin
      ring_low = 0;
      ring_r = edge_count;
    end
    in_reset = ring_low || edge_count <= ring_r + 4;

    if (enabled && edge_count >= ring_a + 4 && (ring_low || edge_count <= ring_r + 3) && ring_out_valid)
      fail("ring_out_valid high from A+3 of a ring reset");

    if (in_reset) begin
      out_packet = 0;
      out_index = 0;
    end else if (enabled) begin
      if (ring_out_sop != hist_sop[index])
        fail($sformatf("ring_out_sop %0d, expected %0d two cycles after the input", ring_out_sop, hist_sop[index]));
      if (hist_sop[index]) begin
        out_kind = hist_kind[index];
        out_tag = hist_tag[index];
        out_index = 0;
        out_packet = ring_out_valid;
      end else begin
        out_index++;
      end
      if (out_kind == SLOT_FOREIGN && (ring_out_valid != hist_valid[index] || ring_out_data != hist_data[index]))
        fail($sformatf("forwarded flit %0d/%h, sent %0d/%h", ring_out_valid, ring_out_data, hist_valid[index], hist_data[index]));
      if (out_packet && out_index < 4) begin
        if (!ring_out_valid) begin
          fail("packet valid dropped inside its slot");
          out_packet = 0;
        end else begin
          out_flit[out_index] = ring_out_data;
          if (out_index == 3) take_packet();
        end
      end else if (ring_out_valid && !out_packet) begin
        fail("ring_out_valid raised inside an empty slot");
      end
    end
  end

endmodule
