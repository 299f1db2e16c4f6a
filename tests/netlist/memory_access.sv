// Counts the memories' clock-pin cycles, accesses and input toggles in one window of a testbench run.
`timescale 1ns/1ps

package memory_access_kinds;
  localparam int ADVANCING    = 0;
  localparam int FROZEN       = 1;
  localparam int FIRST_FROZEN = 2;
  localparam int UNALIGNED    = 3;
endpackage

module memory_access;

  import memory_access_kinds::*;

  real    from_ns;
  real    to_ns;
  bit     armed;
  longint from_ps;
  longint to_ps;
  longint edge_ps = -1;            // latest rising edge of the core clock
  longint previous_edge_ps = -1;
  longint advance_ps = -1;         // latest edge with the pipe gate's enable high
  longint core_cycles;
  longint advancing_cycles;
  longint pipe_pulses;
  longint unit_clock_cycles;
  int     pipe_gates;
  int     memories;
  event   report;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic bit in_window(longint at_ps);
    return armed && at_ps >= from_ps && at_ps < to_ps;
  endfunction

  // Called at the core clock's falling edge after the access, when every probe has seen the rising edge.
  function automatic int read_kind(longint at_ps);
    if (at_ps != edge_ps) return UNALIGNED;
    if (advance_ps == at_ps) return ADVANCING;
    if (advance_ps == previous_edge_ps) return FIRST_FROZEN;
    return FROZEN;
  endfunction

  initial begin
    armed = $value$plusargs("access_from_ns=%f", from_ns) && $value$plusargs("access_to_ns=%f", to_ns);
    if (!armed) begin
      $display("ACCESS no window given");
    end else begin
      from_ps = longint'(from_ns * 1000.0);
      to_ps = longint'(to_ns * 1000.0);
      #(to_ns);
      repeat (2) @(negedge plover_spw_tb.clk_core);
      $display("ACCESS window from_ps=%0d to_ps=%0d core_cycles=%0d advancing=%0d pipe_pulses=%0d unit_clock=%0d pipe_gates=%0d memories=%0d",
               from_ps, to_ps, core_cycles, advancing_cycles, pipe_pulses, unit_clock_cycles, pipe_gates, memories);
      -> report;
    end
  end

  always @(posedge plover_spw_tb.clk_core) begin
    previous_edge_ps = edge_ps;
    edge_ps = now_ps();
    if (in_window(edge_ps)) core_cycles++;
  end

endmodule

// INPUT TOGGLES
// A zero-delay netlist can glitch within one time step, so each pin's changes are counted as the
// difference between the values that ended two successive time steps.
module memory_access_pin #(
  parameter int WIDTH = 1
) (
  input wire [WIDTH-1:0] value
);

  longint           rises;
  longint           falls;
  logic [WIDTH-1:0] counted;
  logic [WIDTH-1:0] held;
  longint           step_ps = -1;

  task automatic settle();
    if (step_ps >= 0 && memory_access.in_window(step_ps)) begin
      rises += $countones(~counted & held);
      falls += $countones(counted & ~held);
    end
    counted = held;
  endtask

  always @(value) begin
    if (memory_access.now_ps() != step_ps) begin
      settle();
      step_ps = memory_access.now_ps();
    end
    held = value;
  end

endmodule

// PIPE GATE
// Bound to every clock-gate cell; only the compressor's pipe gate counts. Its enable is taken as it
// stood before the core clock's edge, so that the edge's own updates of the enable do not race.
module memory_access_gate (
  input wire clk,
  input wire enable,
  input wire gclk
);

  bit     pipe;
  logic   held;
  logic   previous;
  longint change_ps = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 10 <= path.len(); i++)
      if (path.substr(i, i + 9) == "u_cg_pipe.") pipe = 1;
    if (pipe) memory_access.pipe_gates++;
  end

  always @(enable) begin
    if (pipe) begin
      if (memory_access.now_ps() != change_ps) begin
        previous = held;
        change_ps = memory_access.now_ps();
      end
      held = enable;
    end
  end

  always @(posedge plover_spw_tb.clk_core) begin
    if (pipe) begin
      longint at_ps;
      logic   value;
      at_ps = memory_access.now_ps();
      value = (change_ps == at_ps) ? previous : held;
      if (value === 1'b1) begin
        memory_access.advance_ps = at_ps;
        if (memory_access.in_window(at_ps)) memory_access.advancing_cycles++;
      end
    end
  end

  always @(posedge clk)
    if (pipe && memory_access.in_window(memory_access.now_ps())) memory_access.unit_clock_cycles++;

  always @(posedge gclk)
    if (pipe && memory_access.in_window(memory_access.now_ps())) memory_access.pipe_pulses++;

endmodule

// SINGLE-PORT SRAM
module memory_access_ram #(
  parameter string MACRO = "",
  parameter int    DATA = 64,
  parameter int    ADDRESS = 8
) (
  input wire               clk,
  input wire               ce_in,
  input wire               we_in,
  input wire [ADDRESS-1:0] addr_in,
  input wire [DATA-1:0]    wd_in
);

  import memory_access_kinds::*;

  longint clock_cycles;
  longint reads;
  longint writes;
  longint read_kinds [0:3];
  bit     clock_pending;
  longint clock_ps;
  bit     read_pending;
  longint read_ps;

  memory_access_pin #(1)       u_ce_in   (ce_in);
  memory_access_pin #(1)       u_we_in   (we_in);
  memory_access_pin #(ADDRESS) u_addr_in (addr_in);
  memory_access_pin #(DATA)    u_wd_in   (wd_in);

  initial memory_access.memories++;

  // The enables are tested as the model tests them, at the same edge.
  always @(posedge clk) begin
    longint at_ps;
    at_ps = memory_access.now_ps();
    if (memory_access.in_window(at_ps)) begin
      clock_cycles++;
      clock_pending = 1;
      clock_ps = at_ps;
      if (ce_in) begin
        if (we_in) begin
          writes++;
        end else begin
          reads++;
          read_pending = 1;
          read_ps = at_ps;
        end
      end
    end
  end

  always @(negedge plover_spw_tb.clk_core) begin
    if (clock_pending && clock_ps != memory_access.edge_ps) read_kinds[UNALIGNED]++;
    clock_pending = 0;
    if (read_pending) read_kinds[memory_access.read_kind(read_ps)]++;
    read_pending = 0;
  end

  initial begin
    @(memory_access.report);
    u_ce_in.settle();
    u_we_in.settle();
    u_addr_in.settle();
    u_wd_in.settle();
    $display("ACCESS memory macro=%s clock.clk=%0d open=%0d reads=%0d writes=%0d read_advancing=%0d read_frozen=%0d read_frozen_first=%0d unaligned=%0d rise.ce_in=%0d fall.ce_in=%0d rise.we_in=%0d fall.we_in=%0d rise.addr_in=%0d fall.addr_in=%0d rise.wd_in=%0d fall.wd_in=%0d path %m",
             MACRO, clock_cycles, clock_cycles, reads, writes, read_kinds[ADVANCING], read_kinds[FROZEN] + read_kinds[FIRST_FROZEN],
             read_kinds[FIRST_FROZEN], read_kinds[UNALIGNED], u_ce_in.rises, u_ce_in.falls, u_we_in.rises, u_we_in.falls,
             u_addr_in.rises, u_addr_in.falls, u_wd_in.rises, u_wd_in.falls);
  end

endmodule

// TWO-PORT REGISTER FILE
// Each clock pin is counted apart, as a wrapper may gate them apart.
module memory_access_regfile #(
  parameter string MACRO = "",
  parameter int    DATA = 64,
  parameter int    ADDRESS = 7
) (
  input wire               rclk,
  input wire               ren_in,
  input wire [ADDRESS-1:0] raddr_in,
  input wire               wclk,
  input wire               wen_in,
  input wire [ADDRESS-1:0] waddr_in,
  input wire [DATA-1:0]    wdata_in,
  input wire [DATA-1:0]    wmask_in
);

  import memory_access_kinds::*;

  longint read_clock_cycles;
  longint write_clock_cycles;
  longint open_cycles;
  longint reads;
  longint writes;
  longint read_kinds [0:3];
  bit     read_clock_pending;
  longint read_clock_ps;
  bit     write_clock_pending;
  longint write_clock_ps;
  bit     read_pending;
  longint read_ps;

  memory_access_pin #(1)       u_ren_in   (ren_in);
  memory_access_pin #(ADDRESS) u_raddr_in (raddr_in);
  memory_access_pin #(1)       u_wen_in   (wen_in);
  memory_access_pin #(ADDRESS) u_waddr_in (waddr_in);
  memory_access_pin #(DATA)    u_wdata_in (wdata_in);
  memory_access_pin #(DATA)    u_wmask_in (wmask_in);

  initial memory_access.memories++;

  always @(posedge rclk) begin
    longint at_ps;
    at_ps = memory_access.now_ps();
    if (memory_access.in_window(at_ps)) begin
      read_clock_cycles++;
      read_clock_pending = 1;
      read_clock_ps = at_ps;
      if (ren_in) begin
        reads++;
        read_pending = 1;
        read_ps = at_ps;
      end
    end
  end

  always @(posedge wclk) begin
    longint at_ps;
    at_ps = memory_access.now_ps();
    if (memory_access.in_window(at_ps)) begin
      write_clock_cycles++;
      write_clock_pending = 1;
      write_clock_ps = at_ps;
      if (wen_in) writes++;
    end
  end

  always @(negedge plover_spw_tb.clk_core) begin
    if (read_clock_pending && read_clock_ps != memory_access.edge_ps) read_kinds[UNALIGNED]++;
    if (write_clock_pending && write_clock_ps != memory_access.edge_ps) read_kinds[UNALIGNED]++;
    if (read_clock_pending || write_clock_pending) open_cycles++;
    read_clock_pending = 0;
    write_clock_pending = 0;
    if (read_pending) read_kinds[memory_access.read_kind(read_ps)]++;
    read_pending = 0;
  end

  initial begin
    @(memory_access.report);
    u_ren_in.settle();
    u_raddr_in.settle();
    u_wen_in.settle();
    u_waddr_in.settle();
    u_wdata_in.settle();
    u_wmask_in.settle();
    $display("ACCESS memory macro=%s clock.rclk=%0d clock.wclk=%0d open=%0d reads=%0d writes=%0d read_advancing=%0d read_frozen=%0d read_frozen_first=%0d unaligned=%0d rise.ren_in=%0d fall.ren_in=%0d rise.raddr_in=%0d fall.raddr_in=%0d rise.wen_in=%0d fall.wen_in=%0d rise.waddr_in=%0d fall.waddr_in=%0d rise.wdata_in=%0d fall.wdata_in=%0d rise.wmask_in=%0d fall.wmask_in=%0d path %m",
             MACRO, read_clock_cycles, write_clock_cycles, open_cycles, reads, writes, read_kinds[ADVANCING],
             read_kinds[FROZEN] + read_kinds[FIRST_FROZEN], read_kinds[FIRST_FROZEN], read_kinds[UNALIGNED], u_ren_in.rises, u_ren_in.falls,
             u_raddr_in.rises, u_raddr_in.falls, u_wen_in.rises, u_wen_in.falls, u_waddr_in.rises,
             u_waddr_in.falls, u_wdata_in.rises, u_wdata_in.falls, u_wmask_in.rises, u_wmask_in.falls);
  end

endmodule

// BINDINGS
// The macros and clock-gate cells keep their module names in the RTL and in a flattened netlist. The
// router may resize the pipe gate or change its threshold voltage, so every gate cell of the kit is bound.
bind fakeram_256x128 memory_access_ram #(.MACRO("fakeram_256x128"), .DATA(128), .ADDRESS(8)) u_access (
  .clk (clk), .ce_in (ce_in), .we_in (we_in), .addr_in (addr_in), .wd_in (wd_in)
);

bind fakeram_256x64 memory_access_ram #(.MACRO("fakeram_256x64"), .DATA(64), .ADDRESS(8)) u_access (
  .clk (clk), .ce_in (ce_in), .we_in (we_in), .addr_in (addr_in), .wd_in (wd_in)
);

bind fakeregfile_128x64 memory_access_regfile #(.MACRO("fakeregfile_128x64"), .DATA(64), .ADDRESS(7)) u_access (
  .rclk (rclk), .ren_in (ren_in), .raddr_in (raddr_in),
  .wclk (wclk), .wen_in (wen_in), .waddr_in (waddr_in), .wdata_in (wdata_in), .wmask_in (wmask_in)
);

bind ICGx1_ASAP7_75t_R      memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx2_ASAP7_75t_R      memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx2p67DC_ASAP7_75t_R memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx3_ASAP7_75t_R      memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx4DC_ASAP7_75t_R    memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx4_ASAP7_75t_R      memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx5_ASAP7_75t_R      memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx5p33DC_ASAP7_75t_R memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx6p67DC_ASAP7_75t_R memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx8DC_ASAP7_75t_R    memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx1_ASAP7_75t_L      memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx2_ASAP7_75t_L      memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx2p67DC_ASAP7_75t_L memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx3_ASAP7_75t_L      memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx4DC_ASAP7_75t_L    memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx4_ASAP7_75t_L      memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx5_ASAP7_75t_L      memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx5p33DC_ASAP7_75t_L memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx6p67DC_ASAP7_75t_L memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx8DC_ASAP7_75t_L    memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx1_ASAP7_75t_SL      memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx2_ASAP7_75t_SL      memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx2p67DC_ASAP7_75t_SL memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx3_ASAP7_75t_SL      memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx4DC_ASAP7_75t_SL    memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx4_ASAP7_75t_SL      memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx5_ASAP7_75t_SL      memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx5p33DC_ASAP7_75t_SL memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx6p67DC_ASAP7_75t_SL memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
bind ICGx8DC_ASAP7_75t_SL    memory_access_gate u_access (.clk (CLK), .enable (ENA | SE), .gclk (GCLK));
