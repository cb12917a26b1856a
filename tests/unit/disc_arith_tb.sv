// Discriminator arithmetic blocks testbench

module disc_arith_tb;

  localparam int COUNT = 200000;

  logic signed [16:0] wide_a;
  logic signed [15:0] narrow_b;
  logic [31:0]        product1_sum;
  logic [31:0]        product1_carry;
  logic [31:0]        product2_sum;
  logic [31:0]        product2_carry;
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic [31:0]        energy_sum;
  logic [31:0]        energy_carry;
  logic signed [31:0] lag_re;
  logic signed [31:0] lag_im;
  logic signed [14:0] x0;
  logic signed [14:0] y0;
  logic [15:0]        start_x;
  logic signed [16:0] start_y;
  logic signed [10:0] start_z;

  disc_booth_multiply #(
    .A_WIDTH (17),
    .B_WIDTH (16),
    .WIDTH   (32)
  ) u_product1 (
    .a     (wide_a),
    .b     (narrow_b),
    .sum   (product1_sum),
    .carry (product1_carry)
  );

  disc_booth_multiply #(
    .A_WIDTH (16),
    .B_WIDTH (17),
    .WIDTH   (32)
  ) u_product2 (
    .a     (narrow_b),
    .b     (wide_a),
    .sum   (product2_sum),
    .carry (product2_carry)
  );

  disc_energy u_energy (
    .in_i  (in_i),
    .in_q  (in_q),
    .sum   (energy_sum),
    .carry (energy_carry)
  );

  disc_normalize u_normalize (
    .lag_re (lag_re),
    .lag_im (lag_im),
    .x0     (x0),
    .y0     (y0)
  );

  disc_cordic_start u_start (
    .x_in  (x0),
    .y_in  (y0),
    .x_out (start_x),
    .y_out (start_y),
    .z_out (start_z)
  );

  int errors;
  int seed;

  // Random value with a random bit length, so every shift is reached
  function automatic longint ranged(input int bits);
    longint value;
    value = longint'($random(seed)) & ((longint'(1) << bits) - 1);
    if ($random(seed) & 1) begin
      value = -value;
    end
    return value;
  endfunction

  // Corner values of a lag component
  function automatic longint corner(input int index);
    int k;
    k = index % 32;
    case ((index / 32) % 6)
      0: return longint'(1) << k;
      1: return -(longint'(1) << k);
      2: return (longint'(1) << k) - 1;
      3: return -(longint'(1) << k) + 1;
      4: return 0;
      default: return -1;
    endcase
  endfunction

  // Reference normalization, as the model states it
  task automatic check_normalize();
    longint magnitude;
    int     length;
    int     shift;
    longint expect_x;
    longint expect_y;
    longint rotated_x;
    longint rotated_y;
    int     rotated_z;
    longint next_x;
    longint next_y;
    magnitude = (lag_re < 0 ? -longint'(lag_re) : longint'(lag_re)) | (lag_im < 0 ? -longint'(lag_im) : longint'(lag_im));
    length = 0;
    for (int b = 0; b < 40; b++) begin
      if (magnitude >= (longint'(1) << b)) begin
        length = b + 1;
      end
    end
    shift = length > 14 ? length - 14 : 0;
    expect_x = longint'(lag_re) >>> shift;
    expect_y = longint'(lag_im) >>> shift;
    if (longint'(x0) != expect_x || longint'(y0) != expect_y) begin
      errors++;
      if (errors < 10) begin
        $display("MISMATCH normalize %0d %0d: %0d %0d, expected %0d %0d", lag_re, lag_im, x0, y0, expect_x, expect_y);
      end
    end

    // Quadrant rotation then iteration 0, as the model states it
    if (expect_x < 0 && expect_y >= 0) begin
      rotated_x = expect_y;
      rotated_y = -expect_x;
      rotated_z = 256;
    end else if (expect_x < 0) begin
      rotated_x = -expect_y;
      rotated_y = expect_x;
      rotated_z = -256;
    end else begin
      rotated_x = expect_x;
      rotated_y = expect_y;
      rotated_z = 0;
    end
    if (rotated_y >= 0) begin
      next_x = rotated_x + rotated_y;
      next_y = rotated_y - rotated_x;
      rotated_z = rotated_z + 128;
    end else begin
      next_x = rotated_x - rotated_y;
      next_y = rotated_y + rotated_x;
      rotated_z = rotated_z - 128;
    end
    if (longint'(start_x) != next_x || longint'(start_y) != next_y || int'(start_z) != rotated_z) begin
      errors++;
      if (errors < 10) begin
        $display("MISMATCH rotation %0d %0d: %0d %0d %0d, expected %0d %0d %0d", x0, y0, start_x, start_y, start_z,
                 next_x, next_y, rotated_z);
      end
    end
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 7;
    end

    // Products and energy, full range and corners
    $display("disc_arith_tb: products and energy");
    for (int n = 0; n < COUNT; n++) begin
      wide_a = 17'($random(seed));
      narrow_b = 16'($random(seed));
      in_i = 16'($random(seed));
      in_q = 16'($random(seed));
      if (n < 64) begin
        wide_a = (n % 4 == 0) ? -17'sd65536 : (n % 4 == 1) ? 17'sd65535 : (n % 4 == 2) ? 17'sd0 : -17'sd1;
        narrow_b = (n / 4 % 4 == 0) ? -16'sd32768 : (n / 4 % 4 == 1) ? 16'sd32767 : (n / 4 % 4 == 2) ? 16'sd0 : -16'sd1;
        in_i = (n % 4 == 0) ? -16'sd32768 : (n % 4 == 1) ? 16'sd32767 : (n % 4 == 2) ? 16'sd0 : -16'sd1;
        in_q = (n / 4 % 4 == 0) ? -16'sd32768 : (n / 4 % 4 == 1) ? 16'sd32767 : (n / 4 % 4 == 2) ? 16'sd0 : -16'sd1;
      end
      #1;
      if (product1_sum + product1_carry != 32'(longint'(wide_a) * longint'(narrow_b))
          || product2_sum + product2_carry != 32'(longint'(wide_a) * longint'(narrow_b))) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH product %0d * %0d", wide_a, narrow_b);
        end
      end
      if (energy_sum + energy_carry != 32'(longint'(in_i) * in_i + longint'(in_q) * in_q)) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH energy %0d %0d", in_i, in_q);
        end
      end
    end

    // Normalization and quadrant rotation, every bit length and the powers of two
    $display("disc_arith_tb: normalization and quadrant rotation");
    for (int n = 0; n < COUNT; n++) begin
      if (n < 32 * 6 * 32) begin
        lag_re = 32'(corner(n));
        lag_im = 32'(corner(n / 192 + n));
      end else begin
        lag_re = 32'(ranged(($random(seed) & 32'h7FFF_FFFF) % 32));
        lag_im = 32'(ranged(($random(seed) & 32'h7FFF_FFFF) % 32));
      end
      #1;
      check_normalize();
    end

    if (errors == 0) begin
      $display("DISC_ARITH PASS");
    end else begin
      $display("DISC_ARITH FAIL (%0d mismatches)", errors);
    end
    $finish;
  end

endmodule
