// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Assert at once, release after two clock edges
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Pass the pin reset in scan mode
  // A chain shifting through stage2 must never reset its own domain.
  assign rst_n = scan_mode ? rst_n_pin : stage2;

endmodule
