// FFT butterfly stage with a register delay line

module fft_stage #(
  parameter int SPAN_LOG2 = 5,
  parameter int WIDTH = 10,
  parameter bit ROTATE = 1'b0
) (
  input  logic                    core_clk,
  input  logic                    scan_en,
  input  logic                    advance,
  input  logic [6:0]              index,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic signed [WIDTH:0]   out_i,
  output logic signed [WIDTH:0]   out_q
);

  localparam int SPAN = 1 << SPAN_LOG2;

  logic                  stage_clk;
  logic                  first_half;
  logic                  turn;
  logic signed [WIDTH:0] line_i [SPAN];
  logic signed [WIDTH:0] line_q [SPAN];
  logic signed [WIDTH:0] delayed_i;
  logic signed [WIDTH:0] delayed_q;
  logic signed [WIDTH:0] wide_i;
  logic signed [WIDTH:0] wide_q;
  logic signed [WIDTH:0] sum_i;
  logic signed [WIDTH:0] sum_q;
  logic signed [WIDTH:0] diff_i;
  logic signed [WIDTH:0] diff_q;
  logic signed [WIDTH:0] store_i;
  logic signed [WIDTH:0] store_q;

  // Clock the stage only when a sample advances
  clock_gate u_gate (
    .clk     (core_clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  // Decode the position within the butterfly block
  assign first_half = ~index[SPAN_LOG2];

  // Turn the last quarter of each block by -j, on its way into the delay line
  if (ROTATE) begin : g_rotate
    assign turn = index[SPAN_LOG2] & index[SPAN_LOG2-1];
  end else begin : g_plain
    assign turn = 1'b0;
  end

  // Butterfly
  assign delayed_i = line_i[SPAN-1];
  assign delayed_q = line_q[SPAN-1];
  assign wide_i = (WIDTH + 1)'(in_i);
  assign wide_q = (WIDTH + 1)'(in_q);
  assign sum_i = delayed_i + wide_i;
  assign sum_q = delayed_q + wide_q;
  assign diff_i = delayed_i - wide_i;
  assign diff_q = delayed_q - wide_q;

  // Choose what enters the delay line
  always_comb begin
    if (first_half) begin
      store_i = wide_i;
      store_q = wide_q;
    end else if (turn) begin
      store_i = diff_q;
      store_q = -diff_i;
    end else begin
      store_i = diff_i;
      store_q = diff_q;
    end
  end

  // Shift the delay line
  always_ff @(posedge stage_clk) begin
    line_i[0] <= store_i;
    line_q[0] <= store_q;
    for (int tap = 1; tap < SPAN; tap++) begin
      line_i[tap] <= line_i[tap-1];
      line_q[tap] <= line_q[tap-1];
    end
  end

  // Register the stage output
  always_ff @(posedge stage_clk) begin
    if (first_half) begin
      out_i <= delayed_i;
      out_q <= delayed_q;
    end else begin
      out_i <= sum_i;
      out_q <= sum_q;
    end
  end

endmodule
