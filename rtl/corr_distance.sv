// Mismatch counts of one hypothesis

module corr_distance (
  input  logic [63:0]      window,
  input  logic [63:0]      sync_word,
  output logic [3:0][4:0]  counts
);

  logic [63:0] mismatch;

  // Count mismatches in four 16-bit parts
  assign mismatch = window ^ sync_word;

  for (genvar part = 0; part < 4; part++) begin : g_part
    corr_popcount u_count (
      .bits  (mismatch[16 * part +: 16]),
      .count (counts[part])
    );
  end

endmodule
