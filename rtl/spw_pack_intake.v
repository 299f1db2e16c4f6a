// Packer intake: takes decisions, fills the literal buffer and closes sequences.
module spw_pack_intake (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // Decisions from the compressor
  input  wire         dec_valid,
  output wire         dec_ready,
  input  wire [2:0]   dec_lit_count,
  input  wire [31:0]  dec_lit_data,
  input  wire         dec_match,
  input  wire [8:0]   dec_match_len,
  input  wire [11:0]  dec_match_off,
  input  wire         dec_page_end,
  input  wire [15:0]  pg_rows,
  input  wire [12:0]  pg_len,
  input  wire [2:0]   pg_flags,

  // Literal buffer write port
  output wire         lit_wr_en,
  output wire [6:0]   lit_wr_ptr,
  output wire [31:0]  lit_wr_data,

  // Sequence queue
  output wire         push,
  output wire [45:0]  push_data,
  input  wire [3:0]   seq_count,
  input  wire         seq_pop,

  // Emitter progress
  input  wire [4:0]   lit_read,        // literals the emitter reads this cycle
  input  wire         last_beat_done,  // the page's last beat was taken

  // Page descriptor
  output wire         pd_valid,
  input  wire         pd_ready,
  output reg  [15:0]  pd_rows,
  output reg  [12:0]  pd_ulen,
  output reg  [12:0]  pd_clen,
  output reg  [2:0]   pd_flags,

  output wire         holding
);

  // Sixteen bytes beyond the 64 literals of a full sequence let the emitter
  // start a few cycles after the sequence closes without stopping the intake.
  localparam [6:0] SPACE_LIMIT = 7'd76;

  // STATE
  reg [5:0]  pending_q;      // literals of the open sequence
  reg [6:0]  write_ptr_q;
  reg [6:0]  run_start_q;    // first literal of the open sequence
  reg [6:0]  occupied_q;     // buffer bytes not yet read by the emitter
  reg [12:0] clen_q;
  reg        ready_q;
  reg        pd_full_q;
  reg        pd_sent_q;      // the page's last beat has been taken

  // POINTER ARITHMETIC
  function [6:0] ptr_add;
    input [6:0] ptr;
    input [4:0] step;
    reg   [4:0] column_sum;
    reg   [2:0] row_sum;
    begin
      column_sum = {1'b0, ptr[3:0]} + step;
      row_sum = ptr[6:4] + {2'b00, column_sum[4]};
      ptr_add = {(row_sum == 3'd5) ? 3'd0 : row_sum, column_sum[3:0]};
    end
  endfunction

  // Adding 64 bytes to a position moves it back one row in a ring of five rows.
  wire [6:0] run_start_next_block = {(run_start_q[6:4] == 3'd0) ? 3'd4 : run_start_q[6:4] - 3'd1, run_start_q[3:0]};

  // DECISION
  wire       accept    = dec_valid & ready_q;
  wire [6:0] lit_total = {1'b0, pending_q} + {4'b0000, dec_lit_count};
  wire       full_run  = lit_total[6];
  wire [5:0] remainder = lit_total[5:0];
  wire       ends_run  = dec_match | dec_page_end;

  // CLOSED SEQUENCES
  // One entry a decision: a full run of 64 literals, flagged at the top, goes
  // ahead of the sequence described by the rest (the match, the page's tail or
  // an end marker). A described sequence of no bytes is a marker when the page
  // ends here and nothing otherwise.
  wire [8:0]  match_code  = dec_match ? dec_match_len - 9'd4 : 9'd0;
  wire [11:0] match_off   = dec_match ? dec_match_off : 12'd0;
  wire        tail_extra  = (remainder >= 6'd15);
  wire        match_extra = dec_match & (match_code >= 9'd15);
  wire        tail_real   = dec_match | (dec_page_end & (remainder != 6'd0));
  wire [6:0]  tail_litend = {1'b0, remainder} + {5'b00000, tail_extra, ~tail_extra};
  wire [6:0]  tail_total  = tail_real ? tail_litend + {5'b00001, match_extra} : 7'd0;
  wire [6:0]  tail_start  = full_run ? run_start_next_block : run_start_q;

  assign push      = accept & (full_run | ends_run);
  assign push_data = {full_run, dec_page_end, dec_match, tail_extra, match_code, match_off, tail_start, tail_litend, tail_total};

  // COMPRESSED LENGTH
  wire [3:0]  tail_overhead = tail_real ? 4'd3 + {3'b000, tail_extra} + {3'b000, match_extra} : 4'd0;
  wire [3:0]  overhead      = tail_overhead + (full_run ? 4'd4 : 4'd0);
  wire [12:0] clen_next     = clen_q + {10'd0, dec_lit_count} + {9'd0, overhead};

  // LITERAL WRITE
  // Four bytes are written whatever the count, since the ready rule keeps
  // four free bytes ahead of the write pointer.
  assign lit_wr_en   = accept & (dec_lit_count != 3'd0);
  assign lit_wr_ptr  = write_ptr_q;
  assign lit_wr_data = dec_lit_data;

  // SPACE AND READY
  wire [6:0] occupied_next = occupied_q + (accept ? {4'b0000, dec_lit_count} : 7'd0) - {2'b00, lit_read};
  wire [3:0] count_next    = seq_count + {3'b000, push} - {3'b000, seq_pop};
  wire       pd_take       = pd_valid & pd_ready;
  wire       page_accept   = accept & dec_page_end;
  wire       pd_full_next  = (pd_full_q & ~pd_take) | page_accept;

  always @(posedge clk) begin
    if (rst) begin
      pending_q   <= 6'd0;
      write_ptr_q <= 7'd0;
      run_start_q <= 7'd0;
      occupied_q  <= 7'd0;
      clen_q      <= 13'd0;
      ready_q     <= 1'b1;
      pd_full_q   <= 1'b0;
      pd_sent_q   <= 1'b0;
    end else begin
      if (accept) begin
        pending_q   <= ends_run ? 6'd0 : remainder;
        write_ptr_q <= ptr_add(write_ptr_q, {2'b00, dec_lit_count});
        clen_q      <= dec_page_end ? 13'd0 : clen_next;
      end
      if (accept & ends_run) begin
        run_start_q <= ptr_add(write_ptr_q, {2'b00, dec_lit_count});
      end else if (accept & full_run) begin
        run_start_q <= run_start_next_block;
      end
      occupied_q <= occupied_next;
      ready_q    <= (occupied_next <= SPACE_LIMIT) & (count_next <= 4'd7) & ~pd_full_next;
      pd_full_q  <= pd_full_next;
      pd_sent_q  <= (pd_sent_q | last_beat_done) & ~pd_take;
    end
  end

  // PAGE DESCRIPTOR
  wire pd_clk;

  spw_clock_gate u_cg_pd (
    .clk     (clk),
    .en      (page_accept | rst),
    .test_en (scan_en),
    .gclk    (pd_clk)
  );

  always @(posedge pd_clk) begin
    pd_rows  <= pg_rows;
    pd_ulen  <= pg_len;
    pd_clen  <= clen_next;
    pd_flags <= pg_flags;
  end

  assign dec_ready = ready_q;
  assign pd_valid  = pd_full_q & pd_sent_q;
  assign holding   = (occupied_q != 7'd0) | pd_full_q;

endmodule
