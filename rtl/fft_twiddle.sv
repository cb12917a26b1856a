// FFT twiddle multiplier

module fft_twiddle #(
  parameter int SPAN_LOG2 = 5,
  parameter int WIDTH = 11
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

  localparam int STEP_LOG2 = 5 - SPAN_LOG2;
  localparam int PRODUCT = WIDTH + 16;
  localparam int ROUNDED = PRODUCT - 14;
  localparam logic signed [ROUNDED-1:0] LIMIT = ROUNDED'((1 << (WIDTH - 1)) - 1);

  logic                     twiddle_clk;
  logic [6:0]               next_index;
  logic [1:0]               quarter;
  logic [1:0]               factor;
  logic [SPAN_LOG2-1:0]     offset;
  logic [6:0]               turns;
  logic [6:0]               angle_next;
  logic [6:0]               angle;
  logic [14:0]              table_near;
  logic [14:0]              table_far;
  logic signed [15:0]       near;
  logic signed [15:0]       far;
  logic signed [15:0]       cosine;
  logic signed [15:0]       sine;

  logic signed [WIDTH:0]    sum_in;
  logic signed [WIDTH-1:0]  in_i_1;
  logic signed [WIDTH-1:0]  in_q_1;
  logic signed [15:0]       coef_cos;
  logic signed [15:0]       coef_diff;
  logic signed [15:0]       coef_sum;

  logic signed [PRODUCT-1:0] product_shared;
  logic signed [PRODUCT-1:0] product_re;
  logic signed [PRODUCT-1:0] product_im;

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

  // Quarter-wave cosine table, floor(16384 cos(2 pi step / 128) + 0.5) for step 0 to 32
  function automatic logic [14:0] cosine_table(input logic [5:0] step);
    case (step)
      6'd0:    cosine_table = 15'd16384;
      6'd1:    cosine_table = 15'd16364;
      6'd2:    cosine_table = 15'd16305;
      6'd3:    cosine_table = 15'd16207;
      6'd4:    cosine_table = 15'd16069;
      6'd5:    cosine_table = 15'd15893;
      6'd6:    cosine_table = 15'd15679;
      6'd7:    cosine_table = 15'd15426;
      6'd8:    cosine_table = 15'd15137;
      6'd9:    cosine_table = 15'd14811;
      6'd10:   cosine_table = 15'd14449;
      6'd11:   cosine_table = 15'd14053;
      6'd12:   cosine_table = 15'd13623;
      6'd13:   cosine_table = 15'd13160;
      6'd14:   cosine_table = 15'd12665;
      6'd15:   cosine_table = 15'd12140;
      6'd16:   cosine_table = 15'd11585;
      6'd17:   cosine_table = 15'd11003;
      6'd18:   cosine_table = 15'd10394;
      6'd19:   cosine_table = 15'd9760;
      6'd20:   cosine_table = 15'd9102;
      6'd21:   cosine_table = 15'd8423;
      6'd22:   cosine_table = 15'd7723;
      6'd23:   cosine_table = 15'd7005;
      6'd24:   cosine_table = 15'd6270;
      6'd25:   cosine_table = 15'd5520;
      6'd26:   cosine_table = 15'd4756;
      6'd27:   cosine_table = 15'd3981;
      6'd28:   cosine_table = 15'd3196;
      6'd29:   cosine_table = 15'd2404;
      6'd30:   cosine_table = 15'd1606;
      6'd31:   cosine_table = 15'd804;
      default: cosine_table = 15'd0;
    endcase
  endfunction

  // Find the angle of the next element, a multiple of 2*pi/128
  // The quarter q of each block of four spans takes factor k = bit-reversed q.
  assign next_index = index + 7'd1;
  assign quarter = next_index[SPAN_LOG2+1:SPAN_LOG2];
  assign factor = {quarter[0], quarter[1]};
  assign offset = next_index[SPAN_LOG2-1:0];
  assign turns = 7'(factor) * 7'(offset);
  assign angle_next = turns << STEP_LOG2;

  always_ff @(posedge twiddle_clk) begin
    angle <= angle_next;
  end

  // Look up cosine and sine by quadrant
  assign table_near = cosine_table({1'b0, angle[4:0]});
  assign table_far = cosine_table(6'd32 - {1'b0, angle[4:0]});
  assign near = 16'(table_near);
  assign far = 16'(table_far);

  always_comb begin
    case (angle[6:5])
      2'd0: begin
        cosine = near;
        sine = far;
      end
      2'd1: begin
        cosine = -far;
        sine = near;
      end
      2'd2: begin
        cosine = -near;
        sine = -far;
      end
      default: begin
        cosine = far;
        sine = -near;
      end
    endcase
  end

  // Pre-add the input and form the three coefficients
  // re = C(a+b) + b(S-C) and im = C(a+b) - a(C+S) need three multiplies.
  always_ff @(posedge twiddle_clk) begin
    sum_in <= in_i + in_q;
    in_i_1 <= in_i;
    in_q_1 <= in_q;
    coef_cos <= cosine;
    coef_diff <= sine - cosine;
    coef_sum <= cosine + sine;
  end

  // Multiply
  always_ff @(posedge twiddle_clk) begin
    product_shared <= sum_in * coef_cos;
    product_re <= in_q_1 * coef_diff;
    product_im <= in_i_1 * coef_sum;
  end

  // Round, shift by 14 and saturate to the stage width
  assign full_i = product_shared + product_re + PRODUCT'(8192);
  assign full_q = product_shared - product_im + PRODUCT'(8192);
  assign round_i = full_i[PRODUCT-1:14];
  assign round_q = full_q[PRODUCT-1:14];

  always_ff @(posedge twiddle_clk) begin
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

endmodule
