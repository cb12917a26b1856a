// Carry-save adder tree

module disc_csa_tree #(
  parameter int                          ROWS = 3,
  parameter int                          WIDTH = 32,
  parameter logic [ROWS*WIDTH-1:0]      LIVE = '1,
  parameter logic [WIDTH-1:0]            CONSTANT = '0
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after each level of 3:2 compression, the constant row included
  localparam int TOTAL = ROWS + 1;

  function automatic int rows_after(input int levels);
    int count;
    count = TOTAL;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] level_rows [LEVELS+1][TOTAL];

  // Tie the bits that are known to be zero
  // Synthesis keeps this module apart from its caller, so the caller's zeros
  // and constants are passed as parameters to let the tree shrink to its
  // live columns.
  for (genvar row = 0; row < ROWS; row++) begin : g_live
    assign level_rows[0][row] = rows[row] & LIVE[WIDTH * row +: WIDTH];
  end

  assign level_rows[0][ROWS] = CONSTANT;

  // Compress each group of three rows into a sum row and a carry row
  // The sum is taken modulo 2^WIDTH, so carries out of the top bit are dropped.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(level);
    localparam int GROUPS = IN_ROWS / 3;
    localparam int OUT_ROWS = rows_after(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = level_rows[level][3 * group];
      assign b = level_rows[level][3 * group + 1];
      assign c = level_rows[level][3 * group + 2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign level_rows[level + 1][2 * group] = a ^ b ^ c;
      assign level_rows[level + 1][2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
    end

    // Pass the rows left over from the grouping
    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
      assign level_rows[level + 1][row - GROUPS] = level_rows[level][row];
    end

    // Tie off the rows no longer used
    for (genvar row = OUT_ROWS; row < TOTAL; row++) begin : g_unused
      assign level_rows[level + 1][row] = '0;
    end
  end

  assign sum = level_rows[LEVELS][0];
  assign carry = (rows_after(LEVELS) > 1) ? level_rows[LEVELS][1] : '0;

endmodule
