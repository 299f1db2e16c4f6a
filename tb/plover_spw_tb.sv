`timescale 1ns/1ps

module plover_spw_tb;

  localparam bit [7:0] REG_ID           = 8'h00;
  localparam bit [7:0] REG_CTRL         = 8'h01;
  localparam bit [7:0] REG_STATUS       = 8'h02;
  localparam bit [7:0] REG_ERROR        = 8'h03;
  localparam bit [7:0] REG_SCHEMA       = 8'h04;
  localparam bit [7:0] REG_COLTYPE0     = 8'h05;
  localparam bit [7:0] REG_BASE_LO      = 8'h09;
  localparam bit [7:0] REG_BASE_HI      = 8'h0A;
  localparam bit [7:0] REG_SLOTS        = 8'h0B;
  localparam bit [7:0] REG_CONSUMER     = 8'h0C;
  localparam bit [7:0] REG_PRODUCER     = 8'h0D;
  localparam bit [7:0] REG_IDLE_LIMIT   = 8'h0E;
  localparam bit [7:0] REG_DROPPED      = 8'h0F;
  localparam bit [7:0] REG_MBIST_CTRL   = 8'h10;
  localparam bit [7:0] REG_MBIST_STATUS = 8'h11;

  localparam bit [31:0] ID_VALUE = 32'h5350_5701;

  localparam int OP_END       = 0;
  localparam int OP_BEAT      = 1;
  localparam int OP_REGWRITE  = 2;
  localparam int OP_WAIT      = 3;
  localparam int OP_WAITPAGES = 4;
  localparam int OP_MARK      = 5;

  localparam int MAX_COMMANDS = 1 << 17;

  // A flush that finds the stream quiet for QUIET_CYCLES, with every earlier
  // page written, leaves only the open page's last window to compress. Its
  // header must follow within FLUSH_TAIL_CYCLES of the write.
  localparam int QUIET_CYCLES      = 2000;
  localparam int FLUSH_TAIL_CYCLES = 300;

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_cold_n;
  logic rst_ring_n;
  logic scan_mode;
  real  core_period;
  real  ring_period;

  // DUT PORTS
  logic         col_valid;
  logic         col_ready;
  logic [127:0] col_data;
  logic [15:0]  col_null;
  logic [4:0]   col_tag;
  logic [4:0]   col_bytes;
  logic         col_end_value;
  logic         col_end_column;
  logic         col_end_batch;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [5:0]   ring_id;
  logic         ring_in_valid;
  logic         ring_in_sop;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic [15:0]  ring_out_data;
  logic [15:0]  scan_out;

  plover_spw dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_cold_n     (rst_cold_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .col_valid      (col_valid),
    .col_ready      (col_ready),
    .col_data       (col_data),
    .col_null       (col_null),
    .col_tag        (col_tag),
    .col_bytes      (col_bytes),
    .col_end_value  (col_end_value),
    .col_end_column (col_end_column),
    .col_end_batch  (col_end_batch),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awlock     (axi_awlock),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .ring_id        (ring_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  spw_tb_col_driver u_col (
    .clk            (clk_core),
    .col_valid      (col_valid),
    .col_ready      (col_ready),
    .col_data       (col_data),
    .col_null       (col_null),
    .col_tag        (col_tag),
    .col_bytes      (col_bytes),
    .col_end_value  (col_end_value),
    .col_end_column (col_end_column),
    .col_end_batch  (col_end_batch)
  );

  spw_tb_axi_slave u_axi (
    .clk        (clk_core),
    .rst_cold_n (rst_cold_n),
    .awid       (axi_awid),
    .awaddr     (axi_awaddr),
    .awlen      (axi_awlen),
    .awvalid    (axi_awvalid),
    .awready    (axi_awready),
    .wdata      (axi_wdata),
    .wstrb      (axi_wstrb),
    .wlast      (axi_wlast),
    .wvalid     (axi_wvalid),
    .wready     (axi_wready),
    .bid        (axi_bid),
    .bresp      (axi_bresp),
    .bvalid     (axi_bvalid),
    .bready     (axi_bready)
  );

  spw_tb_axi_monitor u_axi_mon (
    .clk        (clk_core),
    .rst_core_n (rst_core_n),
    .rst_cold_n (rst_cold_n),
    .awid       (axi_awid),
    .awaddr     (axi_awaddr),
    .awlen      (axi_awlen),
    .awsize     (axi_awsize),
    .awburst    (axi_awburst),
    .awlock     (axi_awlock),
    .awcache    (axi_awcache),
    .awprot     (axi_awprot),
    .awvalid    (axi_awvalid),
    .awready    (axi_awready),
    .wdata      (axi_wdata),
    .wstrb      (axi_wstrb),
    .wlast      (axi_wlast),
    .wvalid     (axi_wvalid),
    .wready     (axi_wready),
    .bvalid     (axi_bvalid),
    .bready     (axi_bready),
    .col_ready  (col_ready)
  );

  spw_tb_ring_master u_ring (
    .clk            (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_id        (ring_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data)
  );

  spw_tb_page_checker u_check (
    .clk (clk_core)
  );

  // RUN STATE
  string     test_name;
  int        seed;
  longint    core_edges;
  bit [191:0] commands [0:MAX_COMMANDS-1];
  string     loaded_case;
  int        copy_end;
  bit        case_writes_consumer;
  bit        headers_cleared;
  bit        case_running;
  bit        abort_case;
  bit        auto_consumer;
  bit        host_quiet;
  bit        ring_hold;
  int        consumer_sent;
  int        case_consumer;
  bit        flush_pending;
  int        flush_count;
  int        flush_headers;
  bit        flush_alone;
  int        mark_rows;
  int        measure_first;
  int        measure_last;
  bit        measure_pending;
  bit        page_cycles_done;
  int        failures;

  // IDLE GATE WINDOW
  // With +gate_watch the memory models report a clock that runs without an access, and the
  // window below is raised from 1,000 cycles after MARK 5 until MARK 6 of the idle case, once the
  // last header's response and the host's CONSUMER write are done. The gate-probe bench
  // (+gate_probe) then requires every clock-gate enable to stay low in it.
  bit        gate_watch;
  bit        gate_probe;
  bit        gates_must_close;
  longint    gates_probed_edges;
  longint    gates_open_edges;

  // HOST VIEW OF THE REGISTERS
  bit        enable_view;
  bit [31:0] schema_raw;
  bit [31:0] base_lo;
  bit [31:0] base_hi;
  bit [31:0] slots_raw;
  bit [4:0]  error_must;
  bit [4:0]  error_may;

  // MBIST WINDOW
  longint    ready_fall_edge;
  longint    longest_ready_low;

  initial begin
    core_period = 1.111;
    ring_period = 8.0;
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    gate_watch = $test$plusargs("gate_watch");
    gate_probe = $test$plusargs("gate_probe");
    clk_core = 0;
    clk_ring = 0;
    rst_core_n = 0;
    rst_cold_n = 0;
    rst_ring_n = 0;
    scan_mode = 0;
    ring_id = 6'h15;
    core_edges = 0;
    loaded_case = "";
    copy_end = -1;
    case_writes_consumer = 0;
    headers_cleared = 0;
    case_running = 0;
    abort_case = 0;
    auto_consumer = 1;
    host_quiet = 1;
    ring_hold = 0;
    consumer_sent = 0;
    case_consumer = 0;
    flush_pending = 0;
    flush_count = 0;
    flush_headers = 0;
    flush_alone = 0;
    mark_rows = 0;
    measure_first = 0;
    measure_last = 0;
    measure_pending = 0;
    page_cycles_done = 0;
    failures = 0;
    ready_fall_edge = -1;
    longest_ready_low = 0;
    reset_view();
    error_must = 0;
    error_may = 0;
  end

  // Clock halves are set in whole picoseconds so that the period is exact.
  initial begin
    int period_ps;
    real high;
    real low;
    #0;
    period_ps = int'(core_period * 1000.0);
    high = real'(period_ps / 2) / 1000.0;
    low = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low) clk_core = 1;
      #(high) clk_core = 0;
    end
  end

  initial begin
    #(0.37 + 0.013 * (seed % 17));
    forever begin
      #(ring_period / 2.0) clk_ring = ~clk_ring;
    end
  end

  always @(posedge clk_core) core_edges++;

  function automatic void fail(string msg);
    failures++;
    $display("BENCH FAIL %s (t=%0.3f ns)", msg, $realtime);
  endfunction

  function automatic int total_failures();
    return failures + u_axi.failures + u_axi_mon.failures + u_ring.failures + u_check.failures;
  endfunction

  task automatic finish_run();
    int count;
    count = total_failures();
    $display("run %s: %0d pages checked, %0d beats, %0d literal-only and %0d match sequences, %0d foreign ring packets",
             test_name, u_check.next_page, u_col.beats_accepted, u_check.literal_sequences,
             u_check.match_sequences, u_ring.foreign_seen);
    if (count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", count);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 400.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.1f us", limit_us));
    finish_run();
  end

  initial begin
    forever begin
      repeat (512) @(negedge clk_core);
      if (total_failures() > 0) begin
        repeat (64) @(negedge clk_core);
        finish_run();
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  // REGISTER ACCESS
  // Traffic and background accesses give way while a reset sequence holds the ring.
  task automatic host_access(bit write, bit [7:0] addr, bit [31:0] wdata, bit background,
                             output bit [1:0] status, output bit [31:0] rdata, output bit skipped);
    skipped = 0;
    u_ring.acquire();
    if (background && ring_hold) begin
      u_ring.release_lock();
      skipped = 1;
      status = 0;
      rdata = 0;
      return;
    end
    u_ring.transact(write, addr, wdata, status, rdata);
    u_ring.release_lock();
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] data, bit background = 0);
    bit [1:0] status;
    bit [31:0] rdata;
    bit skipped;
    host_access(1, addr, data, background, status, rdata, skipped);
    if (!skipped && status != 2'd0)
      fail($sformatf("write of %h to register %h answered with status %0d", data, addr, status));
  endtask

  task automatic reg_read(bit [7:0] addr, output bit [31:0] data, input bit background = 0);
    bit [1:0] status;
    bit skipped;
    host_access(0, addr, 32'h0, background, status, data, skipped);
    if (!skipped && status != 2'd0)
      fail($sformatf("read of register %h answered with status %0d", addr, status));
  endtask

  task automatic hold_ring();
    ring_hold = 1;
    host_quiet = 1;
    u_ring.acquire();
    u_ring.release_lock();
  endtask

  task automatic reg_expect(bit [7:0] addr, bit [31:0] value, bit [31:0] mask);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, value, mask));
  endtask

  function automatic void reset_view();
    enable_view = 0;
    schema_raw = 1;
    base_lo = 0;
    base_hi = 0;
    slots_raw = 1;
    u_col.columns = 1;
    for (int i = 0; i < 32; i++) u_col.coltype[i] = 4'd0;
  endfunction

  function automatic longint unsigned view_base();
    return {base_hi[7:0], base_lo[31:13], 13'h0};
  endfunction

  function automatic int view_slots();
    int value;
    value = int'(slots_raw[8:0]);
    if (value == 0) value = 1;
    if (value > 256) value = 256;
    return value;
  endfunction

  // Everything the host forgets at a core or cold reset.
  task automatic host_restart();
    reset_view();
    headers_cleared = 0;
    u_axi.start_case();
    u_axi.forget_marks();
    u_col.forget_batch();
    consumer_sent = 0;
    case_consumer = 0;
    flush_pending = 0;
    flush_headers = 0;
    measure_pending = 0;
    ring_hold = 0;
  endtask

  // CONSUMER
  initial begin
    forever begin
      @(negedge clk_core);
      if (auto_consumer && !host_quiet && u_check.host_seq != consumer_sent && enable_view) begin
        int value;
        value = u_check.host_seq;
        reg_write(REG_CONSUMER, 32'(value & 16'hFFFF), 1);
        consumer_sent = value;
      end
    end
  end

  // FLUSH DONE
  initial begin
    forever begin
      @(negedge clk_core);
      if (flush_pending && !host_quiet) begin
        int started;
        int polls;
        bit [31:0] status;
        started = flush_count;
        polls = 0;
        status = 0;
        while (flush_pending && started == flush_count && !status[3] && polls < 400) begin
          ring_cycles(24);
          if (!flush_pending || started != flush_count || host_quiet) break;
          reg_read(REG_STATUS, status, 1);
          polls++;
        end
        if (flush_pending && started == flush_count && !host_quiet && !status[3])
          fail("STATUS.FLUSH_DONE not set after a flush");
        if (started == flush_count && status[3] && flush_alone && u_axi.headers_acked < flush_headers)
          fail($sformatf("STATUS.FLUSH_DONE set with %0d of the %0d headers up to the flushed page answered",
                         u_axi.headers_acked, flush_headers));
        if (started == flush_count) flush_pending = 0;
      end
    end
  end

  // MBIST WINDOW ON col_ready
  always @(posedge clk_core) begin
    if (rst_core_n && rst_cold_n) begin
      if (!col_ready && ready_fall_edge < 0) ready_fall_edge = core_edges;
      if (col_ready && ready_fall_edge >= 0) begin
        if (core_edges - ready_fall_edge > longest_ready_low) longest_ready_low = core_edges - ready_fall_edge;
        ready_fall_edge = -1;
      end
    end else begin
      ready_fall_edge = -1;
    end
  end

  // CASE COMMANDS
  task automatic regwrite_command(bit [7:0] addr, bit [31:0] data);
    bit locked;
    bit quiet_flush;
    bit alone;
    int pages;
    longint issued;
    locked = addr >= REG_SCHEMA && addr <= REG_SLOTS;
    if (locked && enable_view) begin
      error_must[4] = 1;
    end else begin
      if (locked && u_col.beats_accepted > 0) error_may[4] = 1;
      case (addr)
        REG_SCHEMA: begin
          schema_raw = data;
          u_col.columns = data[5:0] == 0 ? 1 : (data[5:0] > 32 ? 32 : int'(data[5:0]));
        end
        REG_BASE_LO: base_lo = data;
        REG_BASE_HI: base_hi = data;
        REG_SLOTS:   slots_raw = data;
        default:
          if (addr >= REG_COLTYPE0 && addr < REG_COLTYPE0 + 4)
            for (int i = 0; i < 8; i++) u_col.coltype[(addr - REG_COLTYPE0) * 8 + i] = data[4 * i +: 4];
      endcase
    end
    if (addr == REG_CONSUMER) begin
      auto_consumer = 0;
      case_consumer = int'(data[15:0]);
    end
    if (addr == REG_CTRL && data[0] && !enable_view) begin
      u_check.base = view_base();
      u_check.slots = view_slots();
      if (!headers_cleared) u_check.clear_headers();
      headers_cleared = 1;
      u_axi_mon.writer_may_start = 1;
    end
    if (addr == REG_CTRL) enable_view = data[0];
    // An earlier flush still in flight may set FLUSH_DONE after this write
    // clears it, so the page is checked only when every earlier flushed page
    // has its response.
    quiet_flush = 0;
    alone = 0;
    pages = 0;
    if (addr == REG_CTRL && data[1]) begin
      alone = u_axi.headers_acked >= flush_headers;
      pages = u_check.pages_holding(u_col.rows_kept);
      quiet_flush = flush_finds_quiet(pages);
    end
    issued = core_edges;
    reg_write(addr, data, 1);
    if (addr == REG_CTRL && data[1]) begin
      flush_count++;
      flush_pending = 1;
      flush_alone = alone;
      flush_headers = pages;
      if (quiet_flush) begin
        int page;
        page = u_check.start_page + pages - 1;
        fork
          watch_flush_tail(page, issued);
        join_none
      end
    end
  endtask

  function automatic bit flush_finds_quiet(int pages);
    longint last_header;
    int consumer;
    if (!enable_view || pages == 0 || u_check.next_page - u_check.start_page != pages - 1) return 0;
    last_header = u_check.header_edges.size() > 0 ? u_check.header_edges[$] : 0;
    consumer = auto_consumer ? consumer_sent : case_consumer;
    return core_edges - u_col.last_accept_edge >= QUIET_CYCLES && core_edges - last_header >= QUIET_CYCLES
           && pages - 1 - consumer < view_slots();
  endfunction

  task automatic watch_flush_tail(int page, longint written);
    while (u_check.next_page <= page && core_edges - written <= FLUSH_TAIL_CYCLES && !abort_case)
      @(negedge clk_core);
    if (abort_case) return;
    if (u_check.next_page <= page)
      fail($sformatf("page %0d flushed after a quiet stream has no header %0d cycles after the write",
                     page, FLUSH_TAIL_CYCLES));
    else
      $display("page %0d flushed after a quiet stream: header %0d cycles after the write",
               page, u_check.header_edges[$] - written);
  endtask

  task automatic wait_headers(int count);
    int last;
    int quiet;
    last = u_axi.headers_acked;
    quiet = 0;
    while (u_axi.headers_acked < count && !abort_case) begin
      @(negedge clk_core);
      quiet = u_axi.headers_acked == last ? quiet + 1 : 0;
      last = u_axi.headers_acked;
      if (quiet > 60000) begin
        fail($sformatf("waiting for %0d pages, %0d written", count, u_axi.headers_acked));
        abort_case = 1;
      end
    end
  endtask

  // The pages whose rows are sent between MARK 1 and MARK 2 are measured
  // once their headers are out, against the header of the page before them.
  task automatic mark(int id);
    case (id)
      1: mark_rows = u_col.rows_kept;
      2: begin
        measure_first = u_check.page_of_row(mark_rows);
        measure_last = u_check.page_of_row(u_col.rows_kept - 1);
        if (measure_first < 1 || measure_last - measure_first + 1 < 4)
          fail($sformatf("page_cycles needs four pages after the first between the marks, has pages %0d to %0d",
                         measure_first, measure_last));
        else
          measure_pending = 1;
      end
      3: $display("FIGURE peak_start_ns %0.3f", $realtime);
      4: $display("FIGURE peak_end_ns %0.3f", $realtime);
      5: begin
        $display("FIGURE idle_start_ns %0.3f", $realtime);
        if (gate_watch)
          fork
            begin
              core_cycles(1000);
              gates_must_close = 1;
            end
          join_none
      end
      6: begin
        $display("FIGURE idle_end_ns %0.3f", $realtime);
        if (gate_watch) begin
          if (!gates_must_close)
            fail("the idle window closed before the clock-gate check began");
          gates_must_close = 0;
          if (gate_probe) begin
            $display("idle window: %0d gate-cycles probed, %0d with the enable high", gates_probed_edges,
                     gates_open_edges);
            if (gates_probed_edges == 0)
              fail("+gate_probe given, but no clock-gate probe is bound");
            if (gates_open_edges != 0)
              fail($sformatf("%0d gate-cycles with a clock-gate enable high in the idle window", gates_open_edges));
          end
        end
      end
      7: $display("FIGURE quarter_start_ns %0.3f", $realtime);
      8: $display("FIGURE quarter_end_ns %0.3f", $realtime);
      default: fail($sformatf("unknown marker %0d", id));
    endcase
  endtask

  function automatic bit load_case(string name);
    int fd;
    string path;
    if (name == loaded_case) return 1;
    path = {"tests/cases/", name, ".cmd.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    $fclose(fd);
    $readmemh(path, commands);
    u_check.load({"tests/cases/", name, ".pages.hex"});
    loaded_case = name;
    copy_end = -1;
    case_writes_consumer = 0;
    for (int i = 0; i < MAX_COMMANDS; i++) begin
      int op;
      op = int'(commands[i][191:188]);
      if (op == OP_END) break;
      if (op == OP_MARK && commands[i][7:0] == 0 && copy_end < 0) copy_end = i;
      if (op == OP_REGWRITE && commands[i][39:32] == REG_CONSUMER) case_writes_consumer = 1;
    end
    return u_check.failures == 0;
  endfunction

  // The reset case holds its stream twice, split by MARK 0. The first copy is
  // run from the start and may be cut by a reset; the second is run from the
  // command after the marker, after a reset, with its own expected pages.
  task automatic run_case(string name, bit second_copy = 0);
    int index;
    bit done;
    case_running = 1;
    abort_case = 0;
    if (!load_case(name)) begin
      case_running = 0;
      return;
    end
    auto_consumer = !case_writes_consumer;
    if (second_copy && copy_end < 0) begin
      fail($sformatf("%s has no MARK 0", name));
      case_running = 0;
      return;
    end
    if (second_copy) u_check.restart(u_check.copy_pages(), u_check.pages());
    else if (copy_end >= 0) u_check.restart(0, u_check.copy_pages());
    else u_check.restart(0, u_check.pages());
    host_quiet = 0;
    index = second_copy ? copy_end + 1 : 0;
    done = 0;
    while (!done && !abort_case) begin
      bit [191:0] command;
      int op;
      if (index >= MAX_COMMANDS) begin
        fail($sformatf("%s has no END command", name));
        break;
      end
      command = commands[index];
      index++;
      op = int'(command[191:188]);
      if (op == OP_BEAT) begin
        u_col.push(command);
        continue;
      end
      while (u_col.busy() && !abort_case) @(negedge clk_core);
      if (abort_case) break;
      case (op)
        OP_REGWRITE:  regwrite_command(command[39:32], command[31:0]);
        OP_WAIT:      for (int i = 0; i < int'(command[31:0]) && !abort_case; i++) @(negedge clk_core);
        OP_WAITPAGES: wait_headers(int'(command[15:0]));
        OP_MARK:      if (command[7:0] == 0) done = 1;
                      else mark(int'(command[7:0]));
        OP_END:       done = 1;
        default: begin
          fail($sformatf("%s command %0d has unknown op %0d", name, index - 1, op));
          done = 1;
        end
      endcase
    end
    if (done) wait_all_pages(name);
    if (done && measure_pending) page_cycles();
    case_running = 0;
  endtask

  task automatic page_cycles();
    longint span;
    int pages;
    int cycles;
    measure_pending = 0;
    if (u_check.header_edges.size() <= measure_last) begin
      fail("page_cycles: measured pages never written");
      return;
    end
    pages = measure_last - measure_first + 1;
    span = u_check.header_edges[measure_last] - u_check.header_edges[measure_first - 1];
    cycles = int'((span + pages / 2) / pages);
    $display("FIGURE page_cycles %0d", cycles);
    page_cycles_done = 1;
    if (cycles > 1400)
      fail($sformatf("page_cycles %0d above 1,400", cycles));
  endtask

  task automatic launch_case(string name);
    case_running = 1;
    fork
      run_case(name);
    join_none
  endtask

  task automatic wait_all_pages(string name);
    int last;
    int quiet;
    last = u_check.next_page;
    quiet = 0;
    while (u_check.pages_left() > 0 && !abort_case && u_check.failures == 0) begin
      @(negedge clk_core);
      quiet = u_check.next_page == last ? quiet + 1 : 0;
      last = u_check.next_page;
      if (quiet > 60000) begin
        fail($sformatf("%s: %0d of %0d pages written", name, u_check.next_page, u_check.pages()));
        return;
      end
    end
    core_cycles(64);
    while (u_axi.headers_acked < u_axi.headers_written && !abort_case) @(negedge clk_core);
  endtask

  task automatic case_end_checks();
    bit [31:0] value;
    while (flush_pending) @(negedge clk_core);
    core_cycles(200);
    reg_read(REG_ERROR, value);
    if ((value[4:0] & ~(error_may | u_col.error_may)) != ((error_must | u_col.error_must) & ~(error_may | u_col.error_may)))
      fail($sformatf("ERROR reads %b, expected %b (bits %b may differ)", value[4:0], error_must | u_col.error_must,
                     error_may | u_col.error_may));
    reg_expect(REG_DROPPED, u_col.dropped, 32'hFFFF);
    reg_expect(REG_PRODUCER, u_axi.headers_written & 16'hFFFF, 32'hFFFF);
    if (u_check.next_page != u_check.end_page)
      fail($sformatf("%0d pages seen, expected up to page %0d", u_check.next_page, u_check.end_page));
  endtask

  // RESETS
  task automatic power_up();
    rst_core_n = 0;
    rst_cold_n = 0;
    rst_ring_n = 0;
    ring_cycles(20);
    @(negedge clk_core);
    rst_core_n = 1;
    rst_cold_n = 1;
    @(negedge clk_ring);
    rst_ring_n = 1;
    core_cycles(2);
    u_axi_mon.enabled = 1;
    ring_cycles(6);
    u_ring.enabled = 1;
    core_cycles(200);
  endtask

  task automatic quiet_core_reset();
    hold_ring();
    @(negedge clk_core);
    rst_core_n = 0;
    core_cycles(20);
    rst_core_n = 1;
    core_cycles(200);
  endtask

  task automatic wait_quiet(int limit);
    int count;
    count = 0;
    while (count < limit && !(u_axi_mon.quiet() && !axi_bvalid)) begin
      @(negedge clk_core);
      count++;
    end
    if (count >= limit) fail("AXI master still busy after a reset");
    core_cycles(16);
  endtask

  task automatic abort_running_case();
    abort_case = 1;
    u_col.abort();
    while (case_running) @(negedge clk_core);
  endtask

  task automatic wait_trap(string what);
    int count;
    count = 0;
    while (!u_axi.trap_hit && count < 200000 && case_running) begin
      @(negedge clk_core);
      count++;
    end
    if (!u_axi.trap_hit)
      fail($sformatf("traffic never reached the point for %s", what));
  endtask

  function automatic void set_fabric(int stall, int b_min, int b_max);
    u_axi.aw_stall_max = stall;
    u_axi.w_stall_max = stall;
    u_axi.b_delay_min = b_min;
    u_axi.b_delay_max = b_max;
    u_axi_mon.drain_t = (stall > b_max + 1 ? stall : b_max + 1) + 1;
  endfunction

  function automatic void clear_trap();
    u_axi.trap_mode = 0;
    u_axi.trap_hit = 0;
    u_axi.trap_release = 0;
  endfunction

  // A core reset in the middle of traffic. The trap stalls the fabric at a
  // chosen point, and the reset falls while it holds.
  task automatic core_reset_in_traffic(int trap, string what, int hold_after_a3, bit hold_beat, bit ring_probe);
    longint a_edge;
    longint trap_edge;
    clear_trap();
    u_axi.trap_mode = trap;
    u_axi.trap_page = 1;
    launch_case("reset_traffic");
    wait_trap(what);
    trap_edge = core_edges;
    hold_ring();
    core_cycles(3);
    if (hold_beat && !col_valid) u_col.take_over();
    while (hold_beat && !col_valid) @(negedge clk_core);
    rst_core_n = 0;
    a_edge = core_edges + 1;
    abort_running_case();
    while (core_edges < a_edge + 4) @(negedge clk_core);
    if (hold_beat) u_col.take_over();
    else u_col.abort_offer();
    while (core_edges < a_edge + 3 + hold_after_a3) @(negedge clk_core);
    u_axi_mon.drain_t = u_axi_mon.drain_t + int'(core_edges - trap_edge);
    u_axi.trap_release = 1;
    if (ring_probe) begin
      bit [1:0] status;
      bit [31:0] data;
      ring_cycles(8);
      u_ring.access(0, REG_ID, 0, status, data);
      if (status != 2'd2)
        fail($sformatf("register read with the core in reset answered with status %0d", status));
    end
    core_cycles(20);
    @(negedge clk_core);
    rst_core_n = 1;
    wait_quiet(20000);
    if (hold_beat) begin
      if (u_col.last_accept_edge != u_axi_mon.core_r + 3)
        fail($sformatf("beat offered across the reset accepted at R+%0d", u_col.last_accept_edge - u_axi_mon.core_r));
    end
    core_cycles(200);
    clear_trap();
  endtask

  // TESTS
  task automatic test_plain(string name, int stall, int b_min, int b_max);
    power_up();
    set_fabric(stall, b_min, b_max);
    run_case(name);
    case_end_checks();
  endtask

  task automatic test_workload();
    test_plain("workload", 0, 2, 4);
    if (!page_cycles_done) fail("workload case printed no page_cycles figure");
  endtask

  // The page's data burst is held at the address until the column stream and
  // every unit ahead of the packer have drained. The packer then holds the
  // page's last sequences and STATUS.BUSY must still read 1.
  task automatic test_idle();
    power_up();
    set_fabric(0, 2, 4);
    clear_trap();
    u_axi.trap_mode = 1;
    u_axi.trap_page = 0;
    launch_case("idle");
    wait_trap("the page's data burst");
    while (u_col.busy() && case_running) @(negedge clk_core);
    core_cycles(500);
    if (!axi_awvalid) fail("the held data burst lost its address");
    reg_expect(REG_STATUS, 32'h01, 32'h01);
    u_axi.trap_release = 1;
    while (case_running) @(negedge clk_core);
    clear_trap();
    case_end_checks();
  endtask

  task automatic test_random();
    string names [3];
    names[0] = "random_1";
    names[1] = "random_2";
    names[2] = "random_3";
    power_up();
    for (int i = 0; i < 3; i++) begin
      set_fabric(2 + 2 * i, i, 6 + 10 * i);
      run_case(names[i]);
      case_end_checks();
      if (i < 2) begin
        hold_ring();
        @(negedge clk_core);
        rst_cold_n = 0;
        core_cycles(20);
        rst_cold_n = 1;
        core_cycles(200);
        host_restart();
        u_col.clear_prediction();
        error_must = 0;
        error_may = 0;
      end
    end
  endtask

  task automatic test_errors();
    power_up();
    set_fabric(1, 1, 8);
    u_axi.error_data_page = 1;
    u_axi.error_header_page = 2;
    launch_case("reset_traffic");
    while (u_axi.headers_acked < 1 && case_running) @(negedge clk_core);
    begin
      bit [1:0] status;
      bit [1:0] second;
      bit [31:0] data;
      bit [31:0] other;
      int first_tag;
      int second_tag;
      reg_write(REG_SCHEMA, 32'd5);
      error_must[4] = 1;
      reg_expect(REG_SCHEMA, schema_raw, 32'hFFFF_FFFF);
      reg_expect(REG_ERROR, 32'h10, 32'h10);
      u_ring.access(0, 8'h12, 0, status, data);
      if (status != 2'd3) fail($sformatf("read of register 12 answered with status %0d", status));
      u_ring.access(1, 8'h7F, 32'h1234, status, data);
      if (status != 2'd3) fail($sformatf("write of register 7F answered with status %0d", status));
      u_ring.acquire();
      first_tag = u_ring.queue_request(0, REG_ID, 0);
      second_tag = u_ring.queue_request(0, REG_ID, 0);
      u_ring.await_response(first_tag, status, data);
      u_ring.await_response(second_tag, second, other);
      u_ring.release_lock();
      if (status != 2'd0 || data != ID_VALUE)
        fail($sformatf("first of two requests: status %0d data %h", status, data));
      if (second != 2'd1)
        fail($sformatf("second request while one is outstanding answered with status %0d", second));
    end
    while (case_running) @(negedge clk_core);
    if (u_axi.errors_given != 2)
      fail($sformatf("%0d of 2 error responses given, the case is too short", u_axi.errors_given));
    error_must[2] = 1;
    if (u_check.flag_counts[1] != 1)
      fail($sformatf("%0d pages carry the AXI error flag, expected 1", u_check.flag_counts[1]));
    case_end_checks();
    reg_write(REG_ERROR, 32'h1F);
    reg_expect(REG_ERROR, 32'h0, 32'h1F);
    error_must = 0;
  endtask

  task automatic test_mbist();
    bit [31:0] value;
    int polls;
    power_up();
    set_fabric(1, 1, 6);
    reg_expect(REG_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF);
    longest_ready_low = 0;
    reg_write(REG_MBIST_CTRL, 32'h1);
    u_col.push_hold();
    reg_expect(REG_STATUS, 32'h20, 32'h20);
    polls = 0;
    value = 0;
    while (!value[1] && polls < 100) begin
      reg_read(REG_MBIST_STATUS, value);
      polls++;
    end
    if (value[2:0] != 3'b110 || value[29:16] != 0)
      fail($sformatf("MBIST_STATUS %h: DONE %0d PASS %0d fail mask %b", value, value[1], value[2], value[29:16]));
    while (u_col.busy()) @(negedge clk_core);
    if (longest_ready_low == 0 || longest_ready_low > 2600)
      fail($sformatf("col_ready low for %0d cycles around MBIST", longest_ready_low));
    $display("MBIST held col_ready low for %0d cycles", longest_ready_low);
    reg_expect(REG_STATUS, 32'h01, 32'h21);
    quiet_core_reset();
    host_restart();
    u_col.clear_prediction();
    reg_expect(REG_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF);
    launch_case("reset_traffic");
    while (u_axi.headers_acked < 1 && case_running) @(negedge clk_core);
    reg_write(REG_MBIST_CTRL, 32'h1);
    error_must[3] = 1;
    reg_expect(REG_ERROR, 32'h08, 32'h08);
    reg_expect(REG_MBIST_STATUS, 32'h0, 32'h7);
    while (case_running) @(negedge clk_core);
    case_end_checks();
    mbist_planted_fault();
  endtask

  // With +mem_fault=NAME (a 256x64 memory: u_bank0, u_bank1 or u_chain0 to
  // u_chain3), that memory's model reads one bit wrong from
  // +mem_fault_from_ns on. Once the traffic above has ended, the writer is
  // disabled, MBIST is started after that time, and it must report exactly
  // that memory as failing. Without the plusarg nothing is done.
  task automatic mbist_planted_fault();
    string name;
    real from_ns;
    int bit_index;
    bit [31:0] value;
    int polls;
    if (!$value$plusargs("mem_fault=%s", name)) return;
    if (!$value$plusargs("mem_fault_from_ns=%f", from_ns)) begin
      fail("+mem_fault needs +mem_fault_from_ns");
      return;
    end
    case (name)
      "u_bank0":  bit_index = 0;
      "u_bank1":  bit_index = 1;
      "u_chain0": bit_index = 10;
      "u_chain1": bit_index = 11;
      "u_chain2": bit_index = 12;
      "u_chain3": bit_index = 13;
      default: begin
        fail($sformatf("+mem_fault=%s names no 256x64 memory", name));
        return;
      end
    endcase
    if ($realtime >= from_ns) begin
      fail($sformatf("the planted fault is active from %0.3f ns, before the traffic ended at %0.3f ns",
                     from_ns, $realtime));
      return;
    end
    reg_write(REG_CTRL, 32'h0);
    while ($realtime < from_ns) @(negedge clk_core);
    reg_expect(REG_STATUS, 32'h0, 32'h1);
    reg_write(REG_MBIST_CTRL, 32'h1);
    polls = 0;
    value = 0;
    while (!value[1] && polls < 100) begin
      reg_read(REG_MBIST_STATUS, value);
      polls++;
    end
    if (value[2:0] != 3'b010 || value[29:16] != (14'd1 << bit_index))
      fail($sformatf("planted fault in %s: MBIST_STATUS %h, DONE %0d PASS %0d fail mask %b, expected mask %b",
                     name, value, value[1], value[2], value[29:16], 14'd1 << bit_index));
    else
      $display("planted fault in %s: MBIST reports fail mask %b", name, value[29:16]);
  endtask

  task automatic test_ring_reset();
    power_up();
    set_fabric(1, 1, 6);
    launch_case("reset_traffic");
    while (u_axi.headers_acked < 1 && case_running) @(negedge clk_core);
    begin
      int beats_before;
      int writes_before;
      longint r_edge;
      bit [1:0] status;
      bit [31:0] data;
      u_ring.acquire();
      beats_before = int'(u_col.beats_accepted);
      writes_before = u_axi_mon.w_handshakes;
      @(negedge clk_ring);
      rst_ring_n = 0;
      ring_cycles(20);
      rst_ring_n = 1;
      r_edge = u_ring.edge_count + 1;
      u_ring.force_slot_edge = r_edge + 3;
      u_ring.transact(0, REG_ID, 0, status, data);
      if (u_ring.request_edge != r_edge + 3)
        fail($sformatf("request sent at ring edge R+%0d, not R+3", u_ring.request_edge - r_edge));
      if (status != 2'd0 || data != ID_VALUE)
        fail($sformatf("request at R+3 of a ring reset: status %0d data %h", status, data));
      u_ring.release_lock();
      if (case_running && u_col.beats_accepted == beats_before && u_axi_mon.w_handshakes == writes_before)
        fail("writer traffic stopped during the ring reset");
    end
    while (case_running) @(negedge clk_core);
    case_end_checks();
  endtask

  task automatic test_cold_reset();
    longint a_edge;
    power_up();
    set_fabric(2, 1, 8);
    clear_trap();
    u_axi.trap_mode = 2;
    u_axi.trap_page = 1;
    launch_case("reset_traffic");
    wait_trap("cold reset mid-burst");
    hold_ring();
    core_cycles(2);
    rst_cold_n = 0;
    a_edge = core_edges + 1;
    abort_running_case();
    host_quiet = 1;
    while (core_edges < a_edge + 4) @(negedge clk_core);
    u_col.abort_offer();
    core_cycles(20);
    rst_cold_n = 1;
    clear_trap();
    core_cycles(200);
    if (!u_axi_mon.quiet()) fail("AXI master not idle after a cold reset");
    host_restart();
    u_col.clear_prediction();
    error_must = 0;
    error_may = 0;
    run_case("reset_traffic", 1);
    case_end_checks();
    scan_mode_resets();
  endtask

  // With scan_mode set the reset pins bypass the synchronizers, so a reset
  // acts from the first edge A and ends at the first edge R. The mode is
  // changed only while all three resets are held.
  task automatic scan_mode_resets();
    hold_ring();
    @(negedge clk_core);
    rst_core_n = 0;
    rst_cold_n = 0;
    @(negedge clk_ring);
    rst_ring_n = 0;
    ring_cycles(4);
    scan_mode = 1;
    u_axi_mon.reset_edges = 1;
    ring_cycles(16);

    // RELEASE AND TRAFFIC
    @(negedge clk_core);
    rst_core_n = 1;
    rst_cold_n = 1;
    @(negedge clk_ring);
    rst_ring_n = 1;
    ring_cycles(8);
    core_cycles(200);
    host_restart();
    u_col.clear_prediction();
    error_must = 0;
    error_may = 0;
    run_case("reset_traffic", 1);
    case_end_checks();

    // CORE RESET
    hold_ring();
    @(negedge clk_core);
    rst_core_n = 0;
    core_cycles(20);
    begin
      bit [1:0] status;
      bit [31:0] data;
      u_ring.access(0, REG_ID, 0, status, data);
      if (status != 2'd2)
        fail($sformatf("register read in a core reset under scan_mode answered with status %0d", status));
    end

    // BACK TO FUNCTIONAL MODE
    rst_cold_n = 0;
    @(negedge clk_ring);
    rst_ring_n = 0;
    ring_cycles(4);
    scan_mode = 0;
    u_axi_mon.reset_edges = 3;
    ring_cycles(16);
    @(negedge clk_core);
    rst_core_n = 1;
    rst_cold_n = 1;
    @(negedge clk_ring);
    rst_ring_n = 1;
    ring_cycles(8);
    core_cycles(200);
    host_restart();
    u_col.clear_prediction();
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF);
  endtask

  task automatic test_core_reset();
    bit [31:0] value;
    power_up();
    set_fabric(2, 1, 4);

    // ADDRESS PENDING, RESET RELEASED DURING THE DRAIN
    begin
      longint a_edge;
      bit [1:0] status;
      bit [31:0] data;
      clear_trap();
      u_axi.trap_mode = 1;
      u_axi.trap_page = 1;
      launch_case("reset_traffic");
      wait_trap("an address under back-pressure");
      hold_ring();
      core_cycles(3);
      rst_core_n = 0;
      a_edge = core_edges + 1;
      abort_running_case();
      host_quiet = 1;
      while (core_edges < a_edge + 4) @(negedge clk_core);
      u_col.abort_offer();
      u_axi_mon.drain_t = 100000;
      ring_cycles(8);
      u_ring.access(0, REG_ID, 0, status, data);
      if (status != 2'd2)
        fail($sformatf("register read with the core in reset answered with status %0d", status));
      @(negedge clk_core);
      rst_core_n = 1;
      core_cycles(40);
      if (!axi_awvalid) fail("pending address dropped in the drain");
      reg_expect(REG_STATUS, 32'h02, 32'h02);
      reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF);
      u_axi.trap_release = 1;
      wait_quiet(20000);
      reg_expect(REG_STATUS, 32'h0, 32'h02);
      clear_trap();
      host_restart();
      u_col.clear_prediction();
    end

    // MID-BURST AND RESPONSES OUTSTANDING
    set_fabric(2, 1, 4);
    core_reset_in_traffic(2, "a burst half sent", 4, 0, 0);
    host_restart();
    u_col.clear_prediction();
    set_fabric(2, 1, 4);
    core_reset_in_traffic(3, "responses outstanding", 10, 0, 1);
    host_restart();
    u_col.clear_prediction();

    // HEADER BEAT OFFERED, BEAT HELD ACROSS THE EDGE
    set_fabric(2, 1, 4);
    core_reset_in_traffic(4, "an offered header beat", 3, 1, 0);
    if (u_check.next_page != 2 || u_axi.headers_written != 2)
      fail($sformatf("offered header not written alone: %0d pages checked, %0d headers", u_check.next_page, u_axi.headers_written));

    // IDLE WITH A PART PAGE, RESET VALUES
    host_restart();
    u_col.clear_prediction();
    reg_expect(REG_STATUS, 32'h01, 32'h01);
    reg_write(REG_IDLE_LIMIT, 32'h77);
    reg_write(REG_CONSUMER, 32'h9);
    reg_write(REG_CTRL, 32'h0);
    quiet_core_reset();
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF);
    reg_expect(REG_SCHEMA, 32'h1, 32'hFFFF_FFFF);
    for (int i = 0; i < 4; i++) reg_expect(REG_COLTYPE0 + 8'(i), 32'h0, 32'hFFFF_FFFF);
    reg_expect(REG_BASE_LO, 32'h0, 32'hFFFF_FFFF);
    reg_expect(REG_BASE_HI, 32'h0, 32'hFFFF_FFFF);
    reg_expect(REG_SLOTS, 32'h1, 32'hFFFF_FFFF);
    reg_expect(REG_CONSUMER, 32'h0, 32'hFFFF_FFFF);
    reg_expect(REG_PRODUCER, 32'h0, 32'hFFFF_FFFF);
    reg_expect(REG_IDLE_LIMIT, 32'd1024, 32'hFFFF_FFFF);
    reg_expect(REG_DROPPED, 32'h0, 32'hFFFF_FFFF);
    reg_expect(REG_MBIST_CTRL, 32'h0, 32'hFFFF_FFFF);
    reg_expect(REG_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF);
    if (u_axi.headers_written != 0) fail("the part page got a header");

    // CLEAN RUN
    host_restart();
    u_col.clear_prediction();
    run_case("reset_traffic", 1);
    case_end_checks();
  endtask

  // MAIN
  initial begin
    u_axi.seed(seed);
    u_ring.seed(seed);
    fork
      power_up_and_run();
    join_none
  end

  task automatic power_up_and_run();
    #1;
    case (test_name)
      "workload":    test_workload();
      "idle":        test_idle();
      "quarter":     test_plain("quarter", 0, 2, 4);
      "random":      test_random();
      "limits":      test_plain("limits", 1, 1, 6);
      "pages":       test_plain("pages", 1, 1, 6);
      "errors":      test_errors();
      "mbist":       test_mbist();
      "core_reset":  test_core_reset();
      "cold_reset":  test_cold_reset();
      "ring_reset":  test_ring_reset();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

endmodule
