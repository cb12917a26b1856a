// Array naming case: an unpacked range that starts at 1
module holder (input logic clk, input logic [3:0] d, input logic [1:0] sel, output logic [3:0] q);
  logic [3:0] taps [1:3];

  always_ff @(posedge clk) begin
    taps[1] <= d;
    taps[2] <= taps[1];
    taps[3] <= taps[2];
  end

  assign q = taps[sel + 2'd1];
endmodule

module case_top (input logic clk, input logic [3:0] d, input logic [1:0] sel, output logic [3:0] q);
  holder u_holder (.*);
endmodule
