// Array naming case: a delay line of three 4-bit words
module holder (input logic clk, input logic [3:0] d, input logic [1:0] sel, output logic [3:0] q);
  logic [3:0] taps [3];

  always_ff @(posedge clk) begin
    taps[0] <= d;
    taps[1] <= taps[0];
    taps[2] <= taps[1];
  end

  assign q = taps[sel];
endmodule

module case_top (input logic clk, input logic [3:0] d, input logic [1:0] sel, output logic [3:0] q);
  holder u_holder (.*);
endmodule
