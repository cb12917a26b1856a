// Bin energy in carry-save form

module disc_energy (
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic        [31:0] sum,
  output logic        [31:0] carry
);

  // Bits that each row can set
  // Row n of a square sets bit 2n and bits 2n+2 to n+15, and the last row of
  // each component sets bits 0 to 15.
  function automatic logic [1023:0] live_bits();
    logic [1023:0] live;
    for (int part = 0; part < 2; part++) begin
      for (int n = 0; n < 15; n++) begin
        live[32 * (16 * part + n) +: 32] = ((32'd1 << (n + 16)) - (32'd1 << (2 * n + 2))) | (32'd1 << (2 * n));
      end
      live[32 * (16 * part + 15) +: 32] = 32'h0000_FFFF;
    end
    return live;
  endfunction

  logic [1:0][15:0] components;
  logic [31:0][31:0] rows;

  assign components[0] = in_i;
  assign components[1] = in_q;

  // Square each component as |x|^2 = b^2 + s * (2b + 1)
  // s is the sign and b the ones' complement magnitude (x ^ s), which needs no
  // carry. b^2 is folded: row n holds b[n] * {b[14:n+1], 0, 1} at weight
  // 2^(2n), the diagonal and the doubled cross products of bit n.
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic        sign;
    logic [14:0] magnitude;

    assign sign = components[part][15];
    assign magnitude = components[part][14:0] ^ {15{sign}};

    for (genvar n = 0; n < 15; n++) begin : g_row
      logic [17:0] folded;

      assign folded = {16'(magnitude) >> (n + 1), 2'b01};
      assign rows[16 * part + n] = magnitude[n] ? (32'(folded) << (2 * n)) : 32'd0;
    end

    assign rows[16 * part + 15] = sign ? 32'({magnitude, 1'b1}) : 32'd0;
  end

  // Reduce the rows to two
  disc_csa_tree #(
    .ROWS  (32),
    .WIDTH (32),
    .LIVE  (live_bits())
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
