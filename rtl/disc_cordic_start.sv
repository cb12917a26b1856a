// CORDIC quadrant rotation and first iteration

module disc_cordic_start (
  input  logic signed [14:0] x_in,
  input  logic signed [14:0] y_in,
  output logic        [15:0] x_out,
  output logic signed [16:0] y_out,
  output logic signed [10:0] z_out
);

  logic        x_negative;
  logic        y_negative;
  logic [16:0] x_wide;
  logic [16:0] y_wide;

  // Rotate by a quarter turn into the right half plane, then by 45 degrees
  // Both steps together give x = |x0| + |y0| and y = +-(|x0| - |y0|), each one
  // add of x0 and y0 with chosen signs, so no separate negation is needed.
  assign x_negative = x_in[14];
  assign y_negative = y_in[14];
  assign x_wide = 17'(x_in);
  assign y_wide = 17'(y_in);
  assign x_out = 16'(x_wide ^ {17{x_negative}}) + 16'(y_wide ^ {17{y_negative}}) + 16'(x_negative) + 16'(y_negative);
  assign y_out = (x_wide ^ {17{!y_negative}}) + (y_wide ^ {17{x_negative}}) + 17'(!y_negative) + 17'(x_negative);

  // Angle of both rotations
  always_comb begin
    case ({x_negative, y_negative})
      2'b00: z_out = 11'sd128;
      2'b01: z_out = -11'sd128;
      2'b10: z_out = 11'sd384;
      default: z_out = -11'sd384;
    endcase
  end

endmodule
