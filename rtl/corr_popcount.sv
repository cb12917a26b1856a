// Population count of 16 bits

module corr_popcount (
  input  logic [15:0] bits,
  output logic [4:0]  count
);

  logic [7:0][1:0] pairs;
  logic [3:0][2:0] quads;
  logic [1:0][3:0] octets;

  // Add adjacent bits, then adjacent sums
  for (genvar n = 0; n < 8; n++) begin : g_pair
    assign pairs[n] = 2'(bits[2 * n]) + 2'(bits[2 * n + 1]);
  end

  for (genvar n = 0; n < 4; n++) begin : g_quad
    assign quads[n] = 3'(pairs[2 * n]) + 3'(pairs[2 * n + 1]);
  end

  for (genvar n = 0; n < 2; n++) begin : g_octet
    assign octets[n] = 4'(quads[2 * n]) + 4'(quads[2 * n + 1]);
  end

  assign count = 5'(octets[0]) + 5'(octets[1]);

endmodule
