// FFT twiddle of 45 degrees

module fft_twiddle_45 #(
  parameter int WIDTH = 15
) (
  input  logic                    core_clk,
  input  logic                    scan_en,
  input  logic                    advance,
  input  logic [6:0]              index,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic signed [WIDTH-1:0] out_i,
  output logic signed [WIDTH-1:0] out_q
);

  // cos(pi/4) in Q1.14
  localparam int ROOT_HALF = 11585;
  localparam int PRODUCT = WIDTH + 15;
  localparam int ROUNDED = PRODUCT - 14;
  localparam logic signed [ROUNDED-1:0] LIMIT = ROUNDED'((1 << (WIDTH - 1)) - 1);

  logic                     twiddle_clk;
  logic [2:0]               next_place;
  logic                     turn;
  logic                     turn_1;
  logic                     turn_2;

  logic signed [WIDTH:0]    factor_i;
  logic signed [WIDTH:0]    factor_q;
  logic signed [WIDTH-1:0]  keep_i;
  logic signed [WIDTH-1:0]  keep_q;
  logic signed [WIDTH-1:0]  keep_i_2;
  logic signed [WIDTH-1:0]  keep_q_2;
  logic signed [PRODUCT-1:0] full_i;
  logic signed [PRODUCT-1:0] full_q;
  logic signed [ROUNDED-1:0] round_i;
  logic signed [ROUNDED-1:0] round_q;

  // Clock the pipeline only when a sample advances
  clock_gate u_gate (
    .clk     (core_clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (twiddle_clk)
  );

  // Find the turn of the next element from its place in the block of eight
  // Places 5 and 7 turn by 2*pi*16/128. Place 7's full angle is 2*pi*48/128 and place 3's
  // is 2*pi*32/128; the stage before turns both by -j on their way into its delay line,
  // which leaves the same integer products, so the same rounding.
  assign next_place = 3'(index + 7'd1);

  always_ff @(posedge twiddle_clk) begin
    turn <= next_place[2] & next_place[0];
  end

  // Form the factors: re = (a+b)C and im = (b-a)C with C = cos(pi/4)
  always_ff @(posedge twiddle_clk) begin
    turn_1 <= turn;
    factor_i <= in_i + in_q;
    factor_q <= in_q - in_i;
    keep_i <= in_i;
    keep_q <= in_q;
  end

  // Multiply by cos(pi/4) and round
  assign full_i = factor_i * PRODUCT'(ROOT_HALF) + PRODUCT'(8192);
  assign full_q = factor_q * PRODUCT'(ROOT_HALF) + PRODUCT'(8192);

  always_ff @(posedge twiddle_clk) begin
    turn_2 <= turn_1;
    round_i <= full_i[PRODUCT-1:14];
    round_q <= full_q[PRODUCT-1:14];
    keep_i_2 <= keep_i;
    keep_q_2 <= keep_q;
  end

  // Saturate the turned values to the stage width, or pass the others
  always_ff @(posedge twiddle_clk) begin
    if (!turn_2) begin
      out_i <= keep_i_2;
      out_q <= keep_q_2;
    end else begin
      if (round_i > LIMIT) begin
        out_i <= WIDTH'(LIMIT);
      end else if (round_i < -LIMIT) begin
        out_i <= WIDTH'(-LIMIT);
      end else begin
        out_i <= WIDTH'(round_i);
      end
      if (round_q > LIMIT) begin
        out_q <= WIDTH'(LIMIT);
      end else if (round_q < -LIMIT) begin
        out_q <= WIDTH'(-LIMIT);
      end else begin
        out_q <= WIDTH'(round_q);
      end
    end
  end

endmodule
