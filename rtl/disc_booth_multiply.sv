// Radix-4 Booth multiplier to carry-save form

module disc_booth_multiply #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = 32
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic        [WIDTH-1:0]   sum,
  output logic        [WIDTH-1:0]   carry
);

  // Digits of b and width of one partial product (up to 2a)
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int PRODUCT_WIDTH = A_WIDTH + 1;

  // Constant of the sign handling, modulo 2^WIDTH
  // Each partial product enters with its sign bit inverted, which adds
  // 2^(PRODUCT_WIDTH-1) at its weight; the constant takes those back.
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (WIDTH'(1) << (PRODUCT_WIDTH - 1 + 2 * k));
    end
    return total;
  endfunction

  // Bits that each row can set
  // Row k holds partial product k at weight 4^k and the negation bit of
  // digit k-1 two places below it; the last row holds the last negation bit.
  function automatic logic [(DIGITS+1)*WIDTH-1:0] live_bits();
    logic [(DIGITS+1)*WIDTH-1:0] live;
    logic [WIDTH-1:0]            row;
    live = '0;
    for (int k = 0; k < DIGITS; k++) begin
      row = WIDTH'({{WIDTH{1'b0}}, {PRODUCT_WIDTH{1'b1}}} << (2 * k));
      if (k > 0) begin
        row = row | (WIDTH'(1) << (2 * k - 2));
      end
      live[WIDTH * k +: WIDTH] = row;
    end
    live[WIDTH * DIGITS +: WIDTH] = WIDTH'(1) << (2 * DIGITS - 2);
    return live;
  endfunction

  logic signed [2*DIGITS-1:0]   b_wide;
  logic        [2*DIGITS:0]     b_bits;
  logic signed [PRODUCT_WIDTH-1:0] single;
  logic signed [PRODUCT_WIDTH-1:0] double;
  logic        [DIGITS-1:0]     negate;
  logic        [DIGITS:0][WIDTH-1:0] rows;

  assign b_wide = b;
  assign b_bits = {b_wide, 1'b0};
  assign single = a;
  assign double = {a, 1'b0};

  // Select 0, a or 2a for each digit, inverted when the digit is negative
  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0]               triple;
    logic                     one;
    logic                     two;
    logic [PRODUCT_WIDTH-1:0] magnitude;
    logic [PRODUCT_WIDTH-1:0] product;
    logic [WIDTH-1:0]         placed;

    assign triple = b_bits[2 * k +: 3];
    assign negate[k] = triple[2];
    assign one = triple[1] ^ triple[0];
    assign two = (triple == 3'b100) | (triple == 3'b011);
    assign magnitude = ({PRODUCT_WIDTH{one}} & single) | ({PRODUCT_WIDTH{two}} & double);
    assign product = magnitude ^ {PRODUCT_WIDTH{negate[k]}};
    assign placed = WIDTH'({{WIDTH{1'b0}}, ~product[PRODUCT_WIDTH-1], product[PRODUCT_WIDTH-2:0]} << (2 * k));

    if (k == 0) begin : g_first
      assign rows[k] = placed;
    end else begin : g_next
      assign rows[k] = placed | (WIDTH'(negate[k - 1]) << (2 * k - 2));
    end
  end

  assign rows[DIGITS] = WIDTH'(negate[DIGITS - 1]) << (2 * DIGITS - 2);

  // Reduce the rows to two
  disc_csa_tree #(
    .ROWS     (DIGITS + 1),
    .WIDTH    (WIDTH),
    .LIVE     (live_bits()),
    .CONSTANT (correction())
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
