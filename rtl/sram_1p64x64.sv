// Single-port 64x64 SRAM wrapper

module sram_1p64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        active;
  logic        write;
  logic        read;
  logic [63:0] dout;

  // Hold the macro idle while scan shifts
  assign active = en & ~scan_en;
  assign write = active & we;
  assign read = active & ~we;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (active),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (64'hFFFF_FFFF_FFFF_FFFF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'h00),
    .A_BIST_DIN  (64'h0000_0000_0000_0000),
    .A_BIST_BM   (64'h0000_0000_0000_0000)
  );

  // Register read data at the macro pins
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
