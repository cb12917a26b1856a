// Last CORDIC iterations and slicer

module disc_slicer (
  input  logic        [15:0] x_in,
  input  logic signed [16:0] y_in,
  input  logic        [1:0]  turns,
  input  logic signed [9:0]  error_base,
  input  logic signed [9:0]  corrected_base,
  input  logic signed [13:0] cfo,
  input  logic        [2:0]  cfo_shift,
  input  logic               clear,
  input  logic               valid,
  output logic               decision,
  output logic signed [5:0]  soft_next,
  output logic signed [13:0] cfo_next
);

  logic               down6;
  logic [16:0]        x_term;
  logic signed [16:0] y7;
  logic               down7;
  logic [2:0]         directions;
  logic signed [9:0]  turned;
  logic signed [9:0]  error_up;
  logic signed [9:0]  error_down;
  logic signed [9:0]  corrected_up;
  logic signed [9:0]  corrected_down;
  logic signed [9:0]  corrected;
  logic signed [6:0]  coarse;
  logic signed [5:0]  slice_soft;
  logic signed [13:0] step_up;
  logic signed [13:0] step_down;
  logic signed [13:0] cfo_up;
  logic signed [13:0] cfo_down;
  logic signed [13:0] cfo_turned;

  // Run iteration 6 on y alone, for the direction of iteration 7
  assign down6 = y_in[16];
  assign x_term = 17'(x_in >> 6) ^ {17{!down6}};
  assign y7 = y_in + $signed(x_term) + 17'(!down6);
  assign down7 = y7[16];

  // Add the turns of iterations 4 to 6, known from registers
  assign directions = {turns[0], turns[1], down6};

  always_comb begin
    case (directions)
      3'b000: turned = 10'sd18;
      3'b001: turned = 10'sd12;
      3'b010: turned = 10'sd8;
      3'b011: turned = 10'sd2;
      3'b100: turned = -10'sd2;
      3'b101: turned = -10'sd8;
      3'b110: turned = -10'sd12;
      default: turned = -10'sd18;
    endcase
  end

  // Form both outcomes of iteration 7 while its direction settles
  // Iteration 7 turns the angle by +-1, so the phase error, the corrected
  // phase and the new carrier estimate are each taken from a pair of results
  // that do not wait for y7.
  assign error_up = error_base + turned + 10'sd1;
  assign error_down = error_base + turned - 10'sd1;
  assign corrected_up = corrected_base + turned + 10'sd1;
  assign corrected_down = corrected_base + turned - 10'sd1;
  assign corrected = ({10{down7}} & corrected_down) | ({10{!down7}} & corrected_up);

  // Slice the corrected phase
  assign decision = valid & ~corrected[9];
  assign coarse = corrected[9:3];

  always_comb begin
    if (coarse > 7'sd31) begin
      slice_soft = 6'sd31;
    end else if (coarse < -7'sd31) begin
      slice_soft = -6'sd31;
    end else begin
      slice_soft = 6'(coarse);
    end
  end

  assign soft_next = valid ? slice_soft : 6'sd0;

  // Update the carrier offset estimate, again for both outcomes of iteration 7
  assign step_up = $signed({error_up, 4'b0000}) >>> cfo_shift;
  assign step_down = $signed({error_down, 4'b0000}) >>> cfo_shift;
  assign cfo_up = cfo + step_up;
  assign cfo_down = cfo + step_down;

  // Choose with gates rather than a multiplexer
  // Synthesis would otherwise move a multiplexer in front of a single adder
  // and shifter, back onto the slow path.
  assign cfo_turned = ({14{down7}} & cfo_down) | ({14{!down7}} & cfo_up);

  always_comb begin
    if (clear) begin
      cfo_next = 14'sd0;
    end else if (valid) begin
      cfo_next = cfo_turned;
    end else begin
      cfo_next = cfo;
    end
  end

endmodule
