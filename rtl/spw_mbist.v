// March C- self-test of the 14 memories over the broadcast MBIST bus.
module spw_mbist (
  input  wire        clk,
  input  wire        rst,
  input  wire        start,

  output wire        mb_sel,
  output wire        mb_ce,
  output wire        mb_we,
  output wire [7:0]  mb_addr,
  output wire        mb_wbit,
  output wire        mb_cmp,
  output wire        mb_ebit,
  input  wire [13:0] mb_fail,

  output wire        running,
  output reg         done,
  output reg         pass,
  output reg  [13:0] fail_mask,
  output reg         hclear,
  output wire        busy
);

  // March elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam [2:0] ELEM_W0    = 3'd0;
  localparam [2:0] ELEM_R0_W1 = 3'd1;
  localparam [2:0] ELEM_R1_W0 = 3'd2;
  localparam [2:0] ELEM_DOWN0 = 3'd3;
  localparam [2:0] ELEM_DOWN1 = 3'd4;
  localparam [2:0] ELEM_R0    = 3'd5;

  // SEQUENCER
  reg       run_q;     // held by case analysis in the mbist and func modes
  reg       issue_q;
  reg [2:0] elem_q;
  reg [7:0] addr_q;
  reg       second_q;  // write half of a read-write pair

  wire pair      = elem_q != ELEM_W0 && elem_q != ELEM_R0;
  wire downward  = elem_q == ELEM_DOWN0 || elem_q == ELEM_DOWN1;
  wire op_write  = elem_q == ELEM_W0 || second_q;
  wire op_wbit   = elem_q == ELEM_R0_W1 || elem_q == ELEM_DOWN0;
  wire op_ebit   = elem_q == ELEM_R1_W0 || elem_q == ELEM_DOWN1;
  wire addr_last = downward ? (addr_q == 8'd0) : (addr_q == 8'd255);
  wire step_addr = ~pair | second_q;

  wire [7:0] addr_next  = downward ? addr_q - 8'd1 : addr_q + 8'd1;
  wire [2:0] elem_next  = elem_q + 3'd1;
  wire       next_down  = elem_next == ELEM_DOWN0 || elem_next == ELEM_DOWN1;

  // BUS AND COMPARE PIPELINE
  reg       bus_ce_q;
  reg       bus_we_q;
  reg [7:0] bus_addr_q;
  reg       bus_wbit_q;
  reg       bus_ebit_q;
  reg       cmp_q;
  reg       ebit_q;
  reg       collect_q;

  wire drained = ~issue_q & ~bus_ce_q & ~cmp_q & ~collect_q;

  always @(posedge clk) begin
    if (rst) begin
      run_q     <= 1'b0;
      issue_q   <= 1'b0;
      elem_q    <= ELEM_W0;
      addr_q    <= 8'd0;
      second_q  <= 1'b0;
      done      <= 1'b0;
      pass      <= 1'b0;
      fail_mask <= 14'd0;
      hclear    <= 1'b0;
    end else begin
      hclear <= 1'b0;

      if (start && !run_q) begin
        run_q     <= 1'b1;
        issue_q   <= 1'b1;
        elem_q    <= ELEM_W0;
        addr_q    <= 8'd0;
        second_q  <= 1'b0;
        done      <= 1'b0;
        pass      <= 1'b0;
        fail_mask <= 14'd0;
      end else if (run_q) begin
        if (issue_q) begin
          if (!step_addr) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (!addr_last) begin
              addr_q <= addr_next;
            end else if (elem_q == ELEM_R0) begin
              issue_q <= 1'b0;
            end else begin
              elem_q <= elem_next;
              addr_q <= next_down ? 8'd255 : 8'd0;
            end
          end
        end

        if (collect_q)
          fail_mask <= fail_mask | mb_fail;

        if (drained) begin
          run_q  <= 1'b0;
          done   <= 1'b1;
          pass   <= fail_mask == 14'd0;
          hclear <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      bus_ce_q  <= 1'b0;
      cmp_q     <= 1'b0;
      collect_q <= 1'b0;
    end else begin
      bus_ce_q  <= run_q & issue_q;
      cmp_q     <= bus_ce_q & ~bus_we_q;
      collect_q <= cmp_q;
    end
  end

  always @(posedge clk) begin
    bus_we_q   <= op_write;
    bus_addr_q <= addr_q;
    bus_wbit_q <= op_wbit;
    bus_ebit_q <= op_ebit;
    ebit_q     <= bus_ebit_q;
  end

  // OUTPUTS
  assign mb_sel  = run_q;
  assign mb_ce   = bus_ce_q;
  assign mb_we   = bus_we_q;
  assign mb_addr = bus_addr_q;
  assign mb_wbit = bus_wbit_q;
  assign mb_cmp  = cmp_q;
  assign mb_ebit = ebit_q;

  assign running = run_q;
  assign busy    = run_q | hclear;

endmodule
