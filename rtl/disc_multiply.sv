// Signed multiplier to carry-save form

module disc_multiply #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = 32
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic        [WIDTH-1:0]   sum,
  output logic        [WIDTH-1:0]   carry
);

  // Constant of the Baugh-Wooley form, modulo 2^WIDTH
  // Each negative partial product t * 2^k is added as ~t * 2^k, and the
  // -2^k left over from every such term folds into this constant.
  localparam logic [WIDTH-1:0] CORRECTION = (WIDTH'(1) << (A_WIDTH - 1)) + (WIDTH'(1) << (B_WIDTH - 1));

  logic [B_WIDTH:0][WIDTH-1:0] rows;

  // Form one row of partial products for each bit of b
  for (genvar j = 0; j < B_WIDTH; j++) begin : g_row
    logic [A_WIDTH-1:0] products;
    logic [A_WIDTH-1:0] invert;

    for (genvar i = 0; i < A_WIDTH; i++) begin : g_bit
      assign invert[i] = (i == A_WIDTH - 1) != (j == B_WIDTH - 1);
      assign products[i] = (a[i] & b[j]) ^ invert[i];
    end

    assign rows[j] = WIDTH'({{WIDTH{1'b0}}, products} << j);
  end

  assign rows[B_WIDTH] = CORRECTION;

  // Reduce the rows to two
  disc_csa_tree #(
    .ROWS  (B_WIDTH + 1),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
