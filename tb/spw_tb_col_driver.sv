`timescale 1ns/1ps

module spw_tb_col_driver (
  input  logic         clk,
  output logic         col_valid,
  input  logic         col_ready,
  output logic [127:0] col_data,
  output logic [15:0]  col_null,
  output logic [4:0]   col_tag,
  output logic [4:0]   col_bytes,
  output logic         col_end_value,
  output logic         col_end_column,
  output logic         col_end_batch
);

  localparam int IDLE  = 0;
  localparam int GAP   = 1;
  localparam int OFFER = 2;
  localparam int HOLD  = 3;

  localparam bit [191:0] HOLD_BEAT = {4'd1, 15'd0, 16'd0, 1'b1, 1'b1, 1'b0, 5'd16, 5'd0, 16'd0,
                                      128'h1f1e1d1c_1b1a1918_17161514_13121110};

  // SCHEMA AS PROGRAMMED
  int       columns;
  bit [3:0] coltype [0:31];

  // STATE
  bit [191:0] queue [$];
  bit [191:0] current;
  int         state;
  int         gap_left;
  bit         takeover;
  longint     edge_count;
  longint     last_accept_edge;
  longint     beats_accepted;

  // BATCH LIMIT PREDICTION
  bit         in_batch;
  int         expect_tag;
  bit         order_error;
  int         values [0:31];
  int         var_words [0:31];
  int         value_bytes;
  int         batches;
  int         rows_kept;
  int         dropped;
  bit [4:0]   error_must;
  bit [4:0]   error_may;

  initial begin
    columns = 1;
    for (int i = 0; i < 32; i++) coltype[i] = 4'd0;
    state = IDLE;
    gap_left = 0;
    takeover = 0;
    edge_count = 0;
    last_accept_edge = -1;
    beats_accepted = 0;
    current = '0;
    col_valid = 0;
    col_data = '0;
    col_null = '0;
    col_tag = '0;
    col_bytes = '0;
    col_end_value = 0;
    col_end_column = 0;
    col_end_batch = 0;
    forget_batch();
    clear_prediction();
  end

  function automatic void clear_prediction();
    batches = 0;
    rows_kept = 0;
    dropped = 0;
    error_must = 0;
    error_may = 0;
  endfunction

  function automatic void forget_batch();
    in_batch = 0;
    expect_tag = 0;
    order_error = 0;
    value_bytes = 0;
    for (int i = 0; i < 32; i++) begin
      values[i] = 0;
      var_words[i] = 0;
    end
  endfunction

  function automatic void push(bit [191:0] command);
    queue.push_back(command);
  endfunction

  function automatic bit busy();
    return state != IDLE || queue.size() > 0;
  endfunction

  function automatic void abort();
    queue.delete();
    if (state == GAP) state = IDLE;
  endfunction

  function automatic void take_over();
    takeover = 1;
  endfunction

  // Only while the core is in reset, where col_ready is low and the beat cannot be taken.
  function automatic void abort_offer();
    queue.delete();
    state = IDLE;
  endfunction

  function automatic void push_hold();
    queue.push_back(HOLD_BEAT);
  endfunction

  function automatic int width(int column);
    case (coltype[column])
      4'd0: return 1;
      4'd1: return 2;
      4'd2: return 4;
      4'd4: return 0;
      default: return 8;
    endcase
  endfunction

  function automatic void end_batch();
    int rows;
    int words;
    bit size_error;
    bit count_error;
    rows = values[0];
    words = 0;
    count_error = order_error || expect_tag != columns;
    for (int c = 0; c < columns; c++) begin
      words += (rows + 63) / 64;
      if (width(c) == 0) words += (rows + 3) / 4 + var_words[c];
      else words += (rows * width(c) + 7) / 8;
      if (values[c] != rows) count_error = 1;
    end
    size_error = words > 256 || rows > 1024;
    batches++;
    if (size_error || count_error) begin
      if (dropped < 65535) dropped++;
      if (size_error && count_error) error_may |= 5'b00011;
      else if (size_error) error_must |= 5'b00001;
      else error_must |= 5'b00010;
    end else begin
      rows_kept += rows;
    end
    forget_batch();
  endfunction

  function automatic void note_accepted(bit [191:0] beat, longint edge_no);
    int tag;
    int bytes;
    last_accept_edge = edge_no;
    beats_accepted++;
    tag = int'(beat[148:144]);
    bytes = int'(beat[153:149]);
    if (!in_batch) begin
      forget_batch();
      in_batch = 1;
    end
    if (tag != expect_tag || tag >= columns) order_error = 1;
    if (tag < columns) begin
      if (width(tag) == 0) begin
        value_bytes += bytes;
        if (beat[154]) begin
          values[tag]++;
          var_words[tag] += (value_bytes + 7) / 8;
          value_bytes = 0;
        end
      end else begin
        values[tag] += bytes / width(tag);
      end
    end
    if (beat[155]) expect_tag = tag + 1;
    if (beat[156]) end_batch();
  endfunction

  always @(posedge clk) edge_count++;

  // STREAM
  always @(negedge clk) begin
    if (takeover) begin
      queue.delete();
      current = HOLD_BEAT;
      state = HOLD;
      takeover = 0;
    end
    if (state == IDLE && queue.size() > 0) begin
      current = queue.pop_front();
      gap_left = int'(current[172:157]);
      state = GAP;
    end
    if (state == GAP && gap_left == 0)
      state = OFFER;

    if (state == GAP) begin
      col_valid = 0;
      gap_left--;
    end else if (state == OFFER || state == HOLD) begin
      col_valid = 1;
      col_data = current[127:0];
      col_null = current[143:128];
      col_tag = current[148:144];
      col_bytes = current[153:149];
      col_end_value = current[154];
      col_end_column = current[155];
      col_end_batch = current[156];
    end else begin
      col_valid = 0;
    end

    if ((state == OFFER || state == HOLD) && col_ready) begin
      note_accepted(current, edge_count + 1);
      state = IDLE;
    end
  end

endmodule
