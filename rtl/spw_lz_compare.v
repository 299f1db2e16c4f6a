// Byte comparator: counts the leading bytes of a candidate that match the scanned bytes.
module spw_lz_compare #(
  parameter COMPARE_BYTES = 8,
  parameter WORD_BYTES    = 16
) (
  input  wire [8*WORD_BYTES-1:0]    word,      // candidate bytes, registered
  input  wire [3:0]                 shift,     // first candidate byte in word
  input  wire [8*COMPARE_BYTES-1:0] current,   // bytes from the scanned position
  input  wire [4:0]                 limit,     // bytes that may be counted, at most COMPARE_BYTES
  output reg  [4:0]                 length
);

  localparam CB = COMPARE_BYTES;

  // ALIGNER
  wire [511:0]    padded  = {{(512 - 8*WORD_BYTES){1'b0}}, word};
  wire [8*CB-1:0] aligned = padded[{2'b00, shift, 3'b000} +: 8*CB];

  // BYTE MATCHES
  // A candidate never reads past its own word, so bytes beyond it count as mismatches.
  reg [CB-1:0] hit;
  integer k;

  always @* begin
    for (k = 0; k < CB; k = k + 1)
      hit[k] = (aligned[8*k +: 8] == current[8*k +: 8]) &&
               (k < limit) &&
               (k + {28'd0, shift} < WORD_BYTES);
  end

  // LEADING RUN
  always @* begin
    length = CB[4:0];
    for (k = CB - 1; k >= 0; k = k - 1)
      if (!hit[k])
        length = k[4:0];
  end

endmodule
