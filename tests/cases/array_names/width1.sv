// Array naming case: one-bit elements
module holder (input logic clk, input logic [3:0] d, input logic [1:0] sel, output logic [3:0] q);
  logic taps [3];

  always_ff @(posedge clk) begin
    taps[0] <= d[0];
    taps[1] <= taps[0];
    taps[2] <= taps[1];
  end

  assign q = {3'b0, taps[sel]};
endmodule

module case_top (input logic clk, input logic [3:0] d, input logic [1:0] sel, output logic [3:0] q);
  holder u_holder (.*);
endmodule
