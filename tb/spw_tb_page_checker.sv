`timescale 1ns/1ps

module spw_tb_page_checker (
  input logic clk
);

  localparam int MAX_LINES = 1 << 18;

  logic [127:0] expect_lines [0:MAX_LINES-1];
  int           records [$];
  bit [7:0]     decoded [0:4095];

  // SETTINGS
  longint unsigned base;
  int              slots;
  bit              host_poll;

  // STATE
  int      start_page;
  int      next_page;
  int      end_page;
  longint  seq;
  longint  header_edges [$];
  int      host_seq;
  int      poll_count;
  int      literal_sequences;
  int      match_sequences;
  int      long_matches;
  int      flag_counts [0:4];
  int      failures;

  initial begin
    base = 0;
    slots = 1;
    host_poll = 0;
    start_page = 0;
    next_page = 0;
    end_page = 0;
    seq = 0;
    host_seq = 0;
    poll_count = 0;
    literal_sequences = 0;
    match_sequences = 0;
    long_matches = 0;
    for (int i = 0; i < 5; i++) flag_counts[i] = 0;
    failures = 0;
  end

  function automatic void fail(string msg);
    failures++;
    $display("BENCH FAIL page: %s (t=%0.3f ns)", msg, $realtime);
  endfunction

  function automatic int pages();
    return records.size();
  endfunction

  function automatic int pages_left();
    return end_page - next_page;
  endfunction

  // A case may hold two copies of its stream, the second starting again at sequence 0.
  function automatic int copy_pages();
    for (int i = 1; i < records.size(); i++)
      if (expect_lines[records[i]][95:80] == 16'd0) return i;
    return records.size();
  endfunction

  // EXPECTED PAGES
  function automatic void load(string path);
    int fd;
    int line;
    records.delete();
    next_page = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(fd);
    $readmemh(path, expect_lines);
    line = 0;
    while (1) begin
      logic [127:0] record;
      int ulen;
      if (line >= MAX_LINES) begin
        fail($sformatf("%s has no end record", path));
        return;
      end
      record = expect_lines[line];
      if (record[127:96] == 32'hFFFF_FFFF) break;
      ulen = int'(record[47:32]);
      if (record[64] !== 1'b1 || ulen == 0 || ulen > 4096 || ulen % 8 != 0 || record[111:96] > 2 || ^record === 1'bx) begin
        fail($sformatf("%s: bad page record at line %0d (%h)", path, line, record));
        return;
      end
      records.push_back(line);
      line += 1 + (ulen + 15) / 16;
    end
  endfunction

  // Sequence numbers and slot indices start again at 0 after a core or cold reset.
  function automatic void restart(int first_page, int last_page);
    start_page = first_page;
    next_page = first_page;
    end_page = last_page;
    seq = 0;
    host_seq = 0;
    header_edges.delete();
  endfunction

  function automatic int page_of_row(int row);
    int first;
    first = 0;
    for (int page = 0; page < records.size(); page++) begin
      first += int'(expect_lines[records[page]][15:0]);
      if (row < first) return page;
    end
    return records.size();
  endfunction

  // Pages since the restart that hold the first rows of the stream.
  function automatic int pages_holding(int rows);
    int first;
    if (rows <= 0) return 0;
    first = 0;
    for (int page = start_page; page < records.size(); page++) begin
      first += int'(expect_lines[records[page]][15:0]);
      if (rows <= first) return page - start_page + 1;
    end
    return records.size() - start_page;
  endfunction

  function automatic bit [7:0] expected_byte(int page, int index);
    return expect_lines[records[page] + 1 + index / 16][(index % 16) * 8 +: 8];
  endfunction

  function automatic string decode(longint unsigned start, int clen, int ulen);
    int in_pos;
    int out_pos;
    in_pos = 0;
    out_pos = 0;
    while (in_pos < clen) begin
      bit [7:0] token;
      int literals;
      int code;
      int offset;
      int length;
      token = u_axi.peek_byte(start + in_pos);
      in_pos++;
      literals = int'(token[7:4]);
      code = int'(token[3:0]);
      if (literals == 15) begin
        bit [7:0] extra;
        if (in_pos >= clen) return "literal count runs past the end";
        extra = u_axi.peek_byte(start + in_pos);
        in_pos++;
        if (extra == 8'hFF) return "literal extra byte is 255";
        literals += int'(extra);
      end
      if (literals > 64)
        return $sformatf("%0d literals in one sequence at byte %0d", literals, in_pos);
      if (in_pos + literals + 2 > clen)
        return $sformatf("sequence at byte %0d runs past the compressed length", in_pos);
      if (out_pos + literals > ulen)
        return $sformatf("literals run past the page at %0d", out_pos);
      for (int i = 0; i < literals; i++) begin
        decoded[out_pos] = u_axi.peek_byte(start + in_pos);
        in_pos++;
        out_pos++;
      end
      offset = int'(u_axi.peek_byte(start + in_pos)) | (int'(u_axi.peek_byte(start + in_pos + 1)) << 8);
      in_pos += 2;
      if (offset == 0) begin
        if (code != 0) return $sformatf("literal-only sequence with match code %0d", code);
        literal_sequences++;
        continue;
      end
      length = code + 4;
      if (code == 15) begin
        bit [7:0] extra;
        if (in_pos >= clen) return "match length runs past the end";
        extra = u_axi.peek_byte(start + in_pos);
        in_pos++;
        if (extra == 8'hFF) return "match extra byte is 255";
        length += int'(extra);
      end
      if (offset > 4095 || offset > out_pos)
        return $sformatf("offset %0d at output byte %0d", offset, out_pos);
      if (out_pos + length > ulen)
        return $sformatf("match of %0d at %0d runs past the page", length, out_pos);
      for (int i = 0; i < length; i++) begin
        decoded[out_pos] = decoded[out_pos - offset];
        out_pos++;
      end
      match_sequences++;
      if (length > 19) long_matches++;
    end
    if (out_pos != ulen)
      return $sformatf("decodes to %0d bytes, page has %0d", out_pos, ulen);
    return "";
  endfunction

  // Called by the memory model when a header beat is written.
  function automatic void header_written(longint unsigned addr, bit [127:0] header, bit [15:0] strb,
                                         longint edge_no, bit axi_error);
    logic [127:0] record;
    longint unsigned slot_addr;
    int rows;
    int ulen;
    int clen;
    int want_clen;
    int mode;
    int bound;
    bit [4:0] want_flags;
    string why;
    int last_line;

    header_edges.push_back(edge_no);
    if (strb != 16'hFFFF)
      fail($sformatf("header at %h written with strobes %h", addr, strb));
    if (next_page >= end_page) begin
      fail($sformatf("unexpected page: header %h at %h after all %0d pages", header, addr, end_page));
      seq++;
      return;
    end
    record = expect_lines[records[next_page]];
    slot_addr = base + 64'd8192 * longint'(seq % slots);
    if (addr != slot_addr)
      fail($sformatf("page %0d header at %h, slot base is %h", seq, addr, slot_addr));

    rows = int'(header[15:0]);
    ulen = int'(header[47:32]);
    clen = int'(header[63:48]);
    want_clen = int'(record[63:48]);
    mode = int'(record[111:96]);
    bound = int'(record[127:112]);
    want_flags = record[68:64];
    want_flags[1] = want_flags[1] | axi_error;

    if (header[15:0] != record[15:0] || header[31:16] != 16'd8 || header[31:16] != record[31:16]
        || header[47:32] != record[47:32] || header[127:112] != 16'h5057)
      fail($sformatf("page %0d header rows/bitmap/ulen/magic %0d/%0d/%0d/%h, expected %0d/%0d/%0d/5057",
                     next_page, rows, header[31:16], ulen, header[127:112], record[15:0], record[31:16], record[47:32]));
    if (header[111:96] != {11'd0, want_flags})
      fail($sformatf("page %0d flags %b, expected %b", next_page, header[111:96], want_flags));
    if (header[95:64] != seq[31:0] || header[79:64] != record[95:80])
      fail($sformatf("page %0d sequence %0d, expected %0d (record %0d)", next_page, header[95:64], seq, record[95:80]));
    if (clen == 0 || clen > 4352)
      fail($sformatf("page %0d compressed length %0d", next_page, clen));
    else if (mode == 0 && clen != want_clen)
      fail($sformatf("page %0d compressed length %0d, model gives %0d", next_page, clen, want_clen));
    else if (mode == 1 && clen > bound)
      fail($sformatf("page %0d compressed length %0d above bound %0d", next_page, clen, bound));

    // SEQUENCES
    if (clen > 0 && clen <= 4352 && ulen == int'(record[47:32])) begin
      why = decode(addr + 16, clen, ulen);
      if (why != "")
        fail($sformatf("page %0d does not decode: %s", next_page, why));
      else
        for (int i = 0; i < ulen; i++)
          if (decoded[i] != expected_byte(next_page, i)) begin
            fail($sformatf("page %0d byte %0d is %h, expected %h", next_page, i, decoded[i], expected_byte(next_page, i)));
            break;
          end
    end

    // DATA BEATS AND STROBES
    last_line = (16 + clen + 15) / 16 - 1;
    for (int line = 1; line < 512; line++) begin
      longint unsigned key;
      bit [15:0] want;
      key = (addr >> 4) + line;
      if (line <= last_line) begin
        want = (line < last_line || (16 + clen) % 16 == 0) ? 16'hFFFF : 16'((1 << ((16 + clen) % 16)) - 1);
        if (!u_axi.line_strb.exists(key) || u_axi.line_strb[key] != want) begin
          fail($sformatf("page %0d line %0d strobes %h, expected %h", next_page, line,
                         u_axi.line_strb.exists(key) ? u_axi.line_strb[key] : 16'h0, want));
          break;
        end
        if (!u_axi.line_acked.exists(key)) begin
          fail($sformatf("page %0d header written before line %0d had its response", next_page, line));
          break;
        end
      end else if (u_axi.line_strb.exists(key)) begin
        fail($sformatf("page %0d wrote line %0d past its compressed length", next_page, line));
        break;
      end
    end
    u_axi.forget_slot(addr);

    for (int i = 0; i < 5; i++)
      if (header[96 + i]) flag_counts[i]++;
    next_page++;
    seq++;
  endfunction

  // HOST POLLING
  // The host reads the header of the next slot from memory, as software
  // would, and clears it once consumed so that a stale header is caught.
  always @(negedge clk) begin
    poll_count++;
    if (host_poll && poll_count % 32 == 0) begin
      longint unsigned slot_addr;
      bit [127:0] header;
      slot_addr = base + 64'd8192 * longint'(host_seq % slots);
      header = u_axi.peek_line(slot_addr);
      if (header[96]) begin
        if (header[95:64] != 32'(host_seq) || longint'(host_seq) >= seq)
          fail($sformatf("host finds header with sequence %0d in slot %0d, expected %0d", header[95:64], host_seq % slots, host_seq));
        header[127:96] = 32'h0;
        u_axi.poke_line(slot_addr, header);
        host_seq++;
      end
    end
  end

  function automatic void clear_headers();
    for (int slot = 0; slot < slots; slot++) begin
      bit [127:0] header;
      header = u_axi.peek_line(base + 64'd8192 * slot);
      header[127:96] = 32'h0;
      u_axi.poke_line(base + 64'd8192 * slot, header);
    end
    u_axi.forget_marks();
  endfunction

endmodule
