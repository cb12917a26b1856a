// Lag product normalization to 14 bits

module disc_normalize (
  input  logic signed [31:0] lag_re,
  input  logic signed [31:0] lag_im,
  output logic signed [14:0] x0,
  output logic signed [14:0] y0
);

  // Largest shift: a 32-bit magnitude keeps its top 14 bits
  localparam int SHIFTS = 19;

  logic [31:0]          ones_re;
  logic [31:0]          ones_im;
  logic                 power_re;
  logic                 power_im;
  logic [31:0]          reach;
  logic [32:14]         above;
  logic [SHIFTS-1:0]    select;
  logic [4:0]           shift;
  logic signed [32:0]   shifted_re;
  logic signed [32:0]   shifted_im;

  // Bound each magnitude without a carry chain
  // The ones' complement u = v ^ sign has the bit length of |v|, except when
  // v is -2^k: then u = 2^k - 1, all ones below its top, and |v| is one bit
  // longer, which (u << 1) | 1 restores. The OR of the results has the bit
  // length of |lag_re| | |lag_im|.
  assign ones_re = lag_re ^ {32{lag_re[31]}};
  assign ones_im = lag_im ^ {32{lag_im[31]}};
  assign power_re = lag_re[31] & ~|(ones_re[31:1] & ~ones_re[30:0]);
  assign power_im = lag_im[31] & ~|(ones_im[31:1] & ~ones_im[30:0]);
  assign reach = ones_re | ones_im | ({32{power_re}} & {ones_re[30:0], 1'b1}) | ({32{power_im}} & {ones_im[30:0], 1'b1});

  // Decode the shift max(0, bit length - 14) as one select line per shift
  for (genvar k = 14; k <= 32; k++) begin : g_above
    if (k == 32) begin : g_top
      assign above[k] = 1'b0;
    end else begin : g_reach
      assign above[k] = |reach[31:k];
    end
  end

  assign select[0] = ~above[14];

  for (genvar amount = 1; amount < SHIFTS; amount++) begin : g_select
    assign select[amount] = above[amount + 13] & ~above[amount + 14];
  end

  // Encode the shift and shift right with floor
  always_comb begin
    shift = 5'd0;
    for (int amount = 1; amount < SHIFTS; amount++) begin
      if (select[amount]) begin
        shift = 5'(amount);
      end
    end
  end

  assign shifted_re = $signed(33'(lag_re)) >>> shift;
  assign shifted_im = $signed(33'(lag_im)) >>> shift;
  assign x0 = shifted_re[14:0];
  assign y0 = shifted_im[14:0];

endmodule
