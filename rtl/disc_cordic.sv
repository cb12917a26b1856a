// CORDIC vectoring iterations

module disc_cordic #(
  parameter int FIRST = 0,
  parameter int COUNT = 2,
  parameter bit ANGLE = 1'b1
) (
  input  logic        [15:0]      x_in,
  input  logic signed [16:0]      y_in,
  input  logic signed [10:0]      z_in,
  output logic        [15:0]      x_out,
  output logic signed [16:0]      y_out,
  output logic signed [10:0]      z_out,
  output logic        [COUNT-1:0] turns
);

  // Arctangent of 2^-i in units of 2*pi/1024
  function automatic logic signed [10:0] angle(input int shift);
    case (shift)
      0: return 11'sd128;
      1: return 11'sd76;
      2: return 11'sd40;
      3: return 11'sd20;
      4: return 11'sd10;
      5: return 11'sd5;
      6: return 11'sd3;
      default: return 11'sd1;
    endcase
  endfunction

  // x never goes negative after the quadrant rotation, and K * sqrt(2) * 2^14
  // stays below 2^16, so x is unsigned 16 bits and y signed 17 bits.
  logic        [15:0] x [COUNT+1];
  logic signed [16:0] y [COUNT+1];
  logic signed [10:0] z [COUNT+1];

  assign x[0] = x_in;
  assign y[0] = y_in;
  assign z[0] = z_in;

  // Rotate towards y = 0, one iteration per step
  for (genvar step = 0; step < COUNT; step++) begin : g_step
    localparam int SHIFT = FIRST + step;
    localparam logic signed [10:0] TURN = angle(SHIFT);

    logic               down;
    logic [15:0]        y_term;
    logic [16:0]        x_term;

    // Add or subtract with one adder each: invert the term and carry in one
    assign down = y[step][16];
    assign turns[step] = down;
    assign y_term = 16'(y[step] >>> SHIFT) ^ {16{down}};
    assign x_term = 17'(x[step] >> SHIFT) ^ {17{!down}};
    assign x[step + 1] = x[step] + y_term + 16'(down);
    assign y[step + 1] = y[step] + $signed(x_term) + 17'(!down);

    // Track the angle unless the caller takes the turns instead
    if (ANGLE) begin : g_angle
      assign z[step + 1] = z[step] + (down ? -TURN : TURN);
    end else begin : g_no_angle
      assign z[step + 1] = z[step];
    end
  end

  assign x_out = x[COUNT];
  assign y_out = y[COUNT];
  assign z_out = z[COUNT];

endmodule
