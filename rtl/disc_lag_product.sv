// Lag product in carry-save form

module disc_lag_product (
  input  logic signed [15:0] bin_i,
  input  logic signed [16:0] sum_x,
  input  logic signed [16:0] diff_x,
  input  logic        [31:0] previous,
  output logic        [31:0] product1_sum,
  output logic        [31:0] product1_carry,
  output logic        [31:0] product2_sum,
  output logic        [31:0] product2_carry,
  output logic        [31:0] product3_sum,
  output logic        [31:0] product3_carry
);

  logic signed [15:0] prev_i;
  logic signed [15:0] prev_q;
  logic signed [16:0] diff_p;

  // Multiply by the conjugate of the previous bin with three products
  // lag_re = p1 + p2 and lag_im = p1 + p3, where p1 = xi * (pi - pq),
  // p2 = pq * (xi + xq) and p3 = pi * (xq - xi). The bin side of each product
  // is Booth-encoded, since it is ready a cycle before the macro data.
  assign prev_i = previous[31:16];
  assign prev_q = previous[15:0];
  assign diff_p = prev_i - prev_q;

  disc_booth_multiply #(
    .A_WIDTH (17),
    .B_WIDTH (16),
    .WIDTH   (32)
  ) u_product1 (
    .a     (diff_p),
    .b     (bin_i),
    .sum   (product1_sum),
    .carry (product1_carry)
  );

  disc_booth_multiply #(
    .A_WIDTH (16),
    .B_WIDTH (17),
    .WIDTH   (32)
  ) u_product2 (
    .a     (prev_q),
    .b     (sum_x),
    .sum   (product2_sum),
    .carry (product2_carry)
  );

  disc_booth_multiply #(
    .A_WIDTH (16),
    .B_WIDTH (17),
    .WIDTH   (32)
  ) u_product3 (
    .a     (prev_i),
    .b     (diff_x),
    .sum   (product3_sum),
    .carry (product3_carry)
  );

endmodule
