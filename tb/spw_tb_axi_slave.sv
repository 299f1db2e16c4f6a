`timescale 1ns/1ps

module spw_tb_axi_slave (
  input  logic         clk,
  input  logic         rst_cold_n,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  localparam int TRAP_NONE     = 0;
  localparam int TRAP_AW       = 1;   // hold AWREADY on a data burst
  localparam int TRAP_W_MID    = 2;   // hold WREADY after two beats of a long burst
  localparam int TRAP_B        = 3;   // hold responses once a burst is complete
  localparam int TRAP_W_HEADER = 4;   // hold WREADY on an offered header beat

  typedef struct {
    longint unsigned addr;
    int              beats;
    int              done;
    bit              header;
    bit              error;
    bit              wrote;
    longint          due;
  } burst_t;

  // SETTINGS
  int aw_stall_max;
  int w_stall_max;
  int b_delay_min;
  int b_delay_max;
  int error_data_page;
  int error_header_page;
  int trap_mode;
  int trap_page;
  bit trap_hit;
  bit trap_release;

  // STATE
  bit [127:0] mem [longint unsigned];
  bit [15:0]  line_strb [longint unsigned];
  bit         line_acked [longint unsigned];
  bit         slot_error [longint unsigned];
  burst_t     bursts [$];
  longint     edge_count;
  int         headers_written;
  int         headers_acked;
  int         data_bursts;
  int         errors_given;
  bit         error_data_armed;
  int         aw_wait;
  int         aw_target;
  int         w_wait;
  int         w_target;
  bit         aw_trapped;
  bit         w_trapped;
  bit         b_trapped;
  bit         b_offered;
  bit [31:0]  rng;
  int         failures;

  initial begin
    aw_stall_max = 0;
    w_stall_max = 0;
    b_delay_min = 2;
    b_delay_max = 2;
    error_data_page = -1;
    error_header_page = -1;
    trap_mode = TRAP_NONE;
    trap_page = 0;
    trap_hit = 0;
    trap_release = 0;
    edge_count = 0;
    headers_written = 0;
    headers_acked = 0;
    data_bursts = 0;
    errors_given = 0;
    error_data_armed = 0;
    aw_wait = 0;
    aw_target = 0;
    w_wait = 0;
    w_target = 0;
    aw_trapped = 0;
    w_trapped = 0;
    b_trapped = 0;
    b_offered = 0;
    rng = 32'h1234_5678;
    failures = 0;
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
  end

  function automatic void fail(string msg);
    failures++;
    $display("BENCH FAIL axi: %s (t=%0.3f ns)", msg, $realtime);
  endfunction

  function automatic int unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void seed(int unsigned value);
    rng = value ^ 32'h9e37_79b9;
    if (rng == 0) rng = 32'h1;
  endfunction

  // MEMORY ACCESS
  function automatic bit [7:0] peek_byte(longint unsigned addr);
    longint unsigned line = addr >> 4;
    if (!mem.exists(line)) return 8'h00;
    return mem[line][(addr & 15) * 8 +: 8];
  endfunction

  function automatic bit [127:0] peek_line(longint unsigned addr);
    longint unsigned line = addr >> 4;
    if (!mem.exists(line)) return '0;
    return mem[line];
  endfunction

  function automatic void poke_line(longint unsigned addr, bit [127:0] value);
    mem[addr >> 4] = value;
  endfunction

  function automatic void forget_slot(longint unsigned slot_addr);
    longint unsigned first = slot_addr >> 4;
    for (longint unsigned line = first; line < first + 512; line++) begin
      if (line_strb.exists(line)) line_strb.delete(line);
      if (line_acked.exists(line)) line_acked.delete(line);
    end
    if (slot_error.exists(slot_addr >> 13)) slot_error.delete(slot_addr >> 13);
  endfunction

  function automatic void forget_marks();
    line_strb.delete();
    line_acked.delete();
    slot_error.delete();
  endfunction

  function automatic void start_case();
    headers_written = 0;
    headers_acked = 0;
    data_bursts = 0;
    error_data_armed = 0;
  endfunction

  function automatic int outstanding();
    int count = 0;
    foreach (bursts[i]) count++;
    return count;
  endfunction

  function automatic int w_index();
    foreach (bursts[i])
      if (bursts[i].done < bursts[i].beats) return i;
    return -1;
  endfunction

  function automatic int responses_waiting();
    int count = 0;
    foreach (bursts[i])
      if (bursts[i].done == bursts[i].beats) count++;
    return count;
  endfunction

  always @(posedge clk) edge_count++;

  // Every decision is taken at the falling edge, where the master's outputs
  // for the next rising edge are stable, so both sides agree on each handshake.
  always @(negedge clk) begin
    longint upcoming;
    bit      aw_go;
    bit      w_go;
    bit      b_go;
    int      wi;
    upcoming = edge_count + 1;

    if (!rst_cold_n) begin
      bursts.delete();
      awready = 0;
      wready = 0;
      bvalid = 0;
      b_offered = 0;
      aw_wait = 0;
      w_wait = 0;
      aw_trapped = 0;
      w_trapped = 0;
      b_trapped = 0;
    end else begin
      if (trap_release) begin
        aw_trapped = 0;
        w_trapped = 0;
        b_trapped = 0;
      end

      // ADDRESS
      aw_go = 0;
      if (awvalid) begin
        if (aw_wait == 0) aw_target = pick(0, aw_stall_max);
        if (trap_mode == TRAP_AW && !trap_hit && awaddr[12:0] != 0 && headers_written >= trap_page) begin
          trap_hit = 1;
          aw_trapped = 1;
        end
        aw_go = !aw_trapped && aw_wait >= aw_target;
        aw_wait = aw_go ? 0 : aw_wait + 1;
      end
      awready = aw_go;
      if (aw_go) begin
        burst_t fresh;
        fresh.addr = awaddr;
        fresh.beats = int'(awlen) + 1;
        fresh.done = 0;
        fresh.header = awaddr[12:0] == 0;
        fresh.error = 0;
        fresh.wrote = 0;
        fresh.due = 0;
        if (fresh.header) begin
          fresh.error = error_header_page >= 0 && headers_written == error_header_page;
        end else begin
          data_bursts++;
          if (error_data_page >= 0 && headers_written == error_data_page && !error_data_armed) begin
            fresh.error = 1;
            error_data_armed = 1;
          end
        end
        if (fresh.error) errors_given++;
        bursts.push_back(fresh);
      end

      // DATA
      w_go = 0;
      wi = w_index();
      if (wi >= 0 && wvalid) begin
        if (w_wait == 0) w_target = pick(0, w_stall_max);
        if (!trap_hit && trap_mode == TRAP_W_MID && !bursts[wi].header && bursts[wi].beats >= 4
            && bursts[wi].done == 2 && headers_written >= trap_page) begin
          trap_hit = 1;
          w_trapped = 1;
        end
        if (!trap_hit && trap_mode == TRAP_W_HEADER && bursts[wi].header && headers_written == trap_page) begin
          trap_hit = 1;
          w_trapped = 1;
        end
        w_go = !w_trapped && w_wait >= w_target;
        w_wait = w_go ? 0 : w_wait + 1;
      end
      wready = w_go;
      if (w_go) begin
        longint unsigned addr;
        bit [127:0] line;
        addr = bursts[wi].addr + longint'(bursts[wi].done) * 16;
        line = mem.exists(addr >> 4) ? mem[addr >> 4] : '0;
        for (int b = 0; b < 16; b++)
          if (wstrb[b]) line[b * 8 +: 8] = wdata[b * 8 +: 8];
        if (wstrb != 0) begin
          mem[addr >> 4] = line;
          line_strb[addr >> 4] = (line_strb.exists(addr >> 4) ? line_strb[addr >> 4] : 16'h0) | wstrb;
          bursts[wi].wrote = 1;
        end
        bursts[wi].done++;
        if (bursts[wi].done == bursts[wi].beats)
          bursts[wi].due = upcoming + 1 + pick(b_delay_min, b_delay_max);
        if (bursts[wi].header && wstrb != 0) begin
          u_check.header_written(addr, wdata, wstrb, upcoming, slot_error.exists(addr >> 13));
          headers_written++;
        end
      end

      // RESPONSE
      if (!b_offered) begin
        if (trap_mode == TRAP_B && !trap_hit && responses_waiting() >= 1 && headers_written >= trap_page) begin
          trap_hit = 1;
          b_trapped = 1;
        end
        b_offered = bursts.size() > 0 && !b_trapped && bursts[0].done == bursts[0].beats
                    && bursts[0].due <= upcoming;
      end
      bvalid = b_offered;
      bresp = (b_offered && bursts[0].error) ? 2'b10 : 2'b00;
      bid = 4'd0;
      b_go = b_offered && bready;
      if (b_go) begin
        burst_t done_burst;
        done_burst = bursts.pop_front();
        b_offered = 0;
        for (int beat = 0; beat < done_burst.beats; beat++)
          if (line_strb.exists((done_burst.addr >> 4) + beat)) line_acked[(done_burst.addr >> 4) + beat] = 1;
        if (done_burst.header && done_burst.wrote) headers_acked++;
        if (done_burst.error && !done_burst.header) slot_error[done_burst.addr >> 13] = 1;
      end
    end
  end

endmodule
