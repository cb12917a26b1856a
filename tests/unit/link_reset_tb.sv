// Reset handshake unit testbench

`timescale 1ns/1ps

module link_reset_tb;

  // Unrelated clocks, core and ADC periods by default
  localparam real PERIOD_A = 6.944;
  localparam real SETTLE_NS = 2000.0;
  real PERIOD_B = 15.625;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic pin_a_n = 1'b0;
  logic pin_b_n = 1'b0;
  logic rst_a_n;
  logic rst_b_n;
  logic hold_a;
  logic hold_b;
  logic ack_a;
  logic ack_b;
  logic clear_a;
  logic clear_b;
  logic run_a;
  logic run_b;

  // Signals as each side's first synchronizer flop catches them
  logic hold_a_late = 1'b1;
  logic hold_b_late = 1'b1;
  logic ack_a_late = 1'b0;
  logic ack_b_late = 1'b0;

  // Crossing registers of each side: zero once cleared, tagged with the side's session while running
  // A side is idle from its clear to its resume, and its registers then read zero.
  logic [31:0] cross_a;
  logic [31:0] cross_b;
  logic [31:0] cross_a_late;
  logic [31:0] cross_b_late;
  logic [31:0] view_a_meta;
  logic [31:0] view_a;
  logic [31:0] view_b_meta;
  logic [31:0] view_b;
  logic run_a_before = 1'b0;
  logic run_b_before = 1'b0;
  int session_a = 0;
  int session_b = 0;
  logic idle_a = 1'b1;
  logic idle_b = 1'b1;
  int errors = 0;

  always #(PERIOD_A / 2.0) clk_a = ~clk_a;
  always #(PERIOD_B / 2.0) clk_b = ~clk_b;

  reset_sync u_reset_a (
    .clk       (clk_a),
    .rst_n_pin (pin_a_n),
    .scan_mode (1'b0),
    .rst_n     (rst_a_n)
  );

  reset_sync u_reset_b (
    .clk       (clk_b),
    .rst_n_pin (pin_b_n),
    .scan_mode (1'b0),
    .rst_n     (rst_b_n)
  );

  link_reset u_side_a (
    .clk        (clk_a),
    .rst_n      (rst_a_n),
    .other_hold (hold_b_late),
    .other_ack  (ack_b_late),
    .hold       (hold_a),
    .ack        (ack_a),
    .clear      (clear_a),
    .run        (run_a)
  );

  link_reset u_side_b (
    .clk        (clk_b),
    .rst_n      (rst_b_n),
    .other_hold (hold_a_late),
    .other_ack  (ack_a_late),
    .hold       (hold_b),
    .ack        (ack_b),
    .clear      (clear_b),
    .run        (run_b)
  );

  // Delay every crossing signal by up to one receiving period
  // A first synchronizer flop that goes metastable and resolves to the old value catches the
  // change one edge late, and wiring to the flop may add as much again within its bound.
  // The arrival keeps the order of changes.
  function automatic realtime arrival(input realtime last, input real period);
    realtime due;
    int      span_ps;
    int      late_ps;
    span_ps = int'(period * 1000.0);
    late_ps = int'($urandom % span_ps);
    due = $realtime + late_ps / 1000.0;
    if (due < last) begin
      due = last;
    end
    return due;
  endfunction

  realtime due_hold_a = 0.0;
  realtime due_ack_a = 0.0;
  realtime due_cross_a = 0.0;
  realtime due_hold_b = 0.0;
  realtime due_ack_b = 0.0;
  realtime due_cross_b = 0.0;

  always @(hold_a) begin
    due_hold_a = arrival(due_hold_a, PERIOD_B);
    hold_a_late <= #(due_hold_a - $realtime) hold_a;
  end
  always @(ack_a) begin
    due_ack_a = arrival(due_ack_a, PERIOD_B);
    ack_a_late <= #(due_ack_a - $realtime) ack_a;
  end
  always @(cross_a) begin
    due_cross_a = arrival(due_cross_a, PERIOD_B);
    cross_a_late <= #(due_cross_a - $realtime) cross_a;
  end
  always @(hold_b) begin
    due_hold_b = arrival(due_hold_b, PERIOD_A);
    hold_b_late <= #(due_hold_b - $realtime) hold_b;
  end
  always @(ack_b) begin
    due_ack_b = arrival(due_ack_b, PERIOD_A);
    ack_b_late <= #(due_ack_b - $realtime) ack_b;
  end
  always @(cross_b) begin
    due_cross_b = arrival(due_cross_b, PERIOD_A);
    cross_b_late <= #(due_cross_b - $realtime) cross_b;
  end

  // Model side A's crossing registers and check each resume
  always @(posedge clk_a) begin
    if (run_a && (hold_a || clear_a)) begin
      $display("ERROR %0.3f ns: side A runs while holding or clearing", $realtime);
      errors++;
    end
    if (run_a && !run_a_before) begin
      session_a++;
      idle_a <= 1'b0;
      if (ack_b) begin
        $display("ERROR %0.3f ns: side A resumes while side B still acknowledges", $realtime);
        errors++;
      end
      if (cross_a != 32'd0) begin
        $display("ERROR %0.3f ns: side A resumes with its own registers not clear", $realtime);
        errors++;
      end
      if (view_a != 32'd0 && (idle_b || view_a[31:16] != session_b[15:0])) begin
        $display("ERROR %0.3f ns: side A resumes seeing side B's registers from before the clear", $realtime);
        errors++;
      end
    end
    if (clear_a) begin
      cross_a <= 32'd0;
      idle_a <= 1'b1;
    end else if (run_a) begin
      cross_a <= {session_a[15:0], 16'($urandom) | 16'd1};
    end
    view_a_meta <= cross_b_late;
    view_a <= view_a_meta;
    run_a_before <= run_a;
  end

  // Model side B's crossing registers and check each resume
  always @(posedge clk_b) begin
    if (run_b && (hold_b || clear_b)) begin
      $display("ERROR %0.3f ns: side B runs while holding or clearing", $realtime);
      errors++;
    end
    if (run_b && !run_b_before) begin
      session_b++;
      idle_b <= 1'b0;
      if (ack_a) begin
        $display("ERROR %0.3f ns: side B resumes while side A still acknowledges", $realtime);
        errors++;
      end
      if (cross_b != 32'd0) begin
        $display("ERROR %0.3f ns: side B resumes with its own registers not clear", $realtime);
        errors++;
      end
      if (view_b != 32'd0 && (idle_a || view_b[31:16] != session_a[15:0])) begin
        $display("ERROR %0.3f ns: side B resumes seeing side A's registers from before the clear", $realtime);
        errors++;
      end
    end
    if (clear_b) begin
      cross_b <= 32'd0;
      idle_b <= 1'b1;
    end else if (run_b) begin
      cross_b <= {session_b[15:0], 16'($urandom) | 16'd1};
    end
    view_b_meta <= cross_a_late;
    view_b <= view_b_meta;
    run_b_before <= run_b;
  end

  // Assert one or both reset pins
  task automatic assert_reset(input bit side_a, input bit side_b);
    if (side_a) begin
      pin_a_n = 1'b0;
    end
    if (side_b) begin
      pin_b_n = 1'b0;
    end
  endtask

  // Wait for both sides to run again and check that they keep running
  task automatic expect_linked(input string name);
    real start;
    real linked;
    int sessions_a;
    int sessions_b;
    start = $realtime;
    while (!(run_a && run_b) && ($realtime - start) < SETTLE_NS) begin
      #0.5;
    end
    linked = $realtime - start;
    if (!(run_a && run_b)) begin
      $display("ERROR %s: link not back after %0.0f ns (run A %0b, run B %0b)", name, SETTLE_NS, run_a, run_b);
      errors++;
    end
    #(2 * PERIOD_B);
    sessions_a = session_a;
    sessions_b = session_b;
    #(20 * PERIOD_B);
    if (!(run_a && run_b) || session_a != sessions_a || session_b != sessions_b) begin
      $display("ERROR %s: link dropped while idle", name);
      errors++;
    end
    $display("%s: linked %0.1f ns after the last release", name, linked);
  endtask

  // Reset one or both sides for a given time
  task automatic pulse(input string name, input bit side_a, input bit side_b, input real width_ns);
    assert_reset(side_a, side_b);
    #(width_ns);
    pin_a_n = 1'b1;
    pin_b_n = 1'b1;
    expect_linked(name);
  endtask

  // Run the scenarios
  initial begin
    int pick;
    int seed;
    real gap;
    real width;
    seed = 7;
    void'($urandom(seed));
    void'($value$plusargs("period_b=%f", PERIOD_B));
    $display("link_reset: side A %0.3f ns, side B %0.3f ns", PERIOD_A, PERIOD_B);

    // Power-up with both in reset
    #(100.3);
    pin_a_n = 1'b1;
    #(37.1);
    pin_b_n = 1'b1;
    expect_linked("power-up");

    // Each side alone, both together, short pulses
    pulse("side A alone", 1'b1, 1'b0, 203.7);
    pulse("side B alone", 1'b0, 1'b1, 188.2);
    pulse("both together", 1'b1, 1'b1, 150.9);
    pulse("short pulse on A", 1'b1, 1'b0, 0.8);
    pulse("short pulse on B", 1'b0, 1'b1, 0.6);

    // Both, released far apart
    assert_reset(1'b1, 1'b1);
    #(77.7);
    pin_b_n = 1'b1;
    #(412.3);
    pin_a_n = 1'b1;
    expect_linked("both, A released last");

    // Second reset while the first handshake is in flight
    for (int delay = 0; delay < 120; delay += 7) begin
      assert_reset(1'b1, 1'b0);
      #(3.1);
      pin_a_n = 1'b1;
      #(delay);
      assert_reset(1'b0, 1'b1);
      #(1.3);
      pin_b_n = 1'b1;
      #(delay * 0.37);
      assert_reset(1'b1, 1'b0);
      #(0.9);
      pin_a_n = 1'b1;
      expect_linked($sformatf("overlapping resets, %0d ns apart", delay));
    end

    // Random resets, alone or together, at any time
    for (int trial = 0; trial < 200; trial++) begin
      gap = 50.0 + ($urandom % 4000) / 10.0;
      width = 0.2 + ($urandom % 3000) / 10.0;
      pick = $urandom % 3;
      assert_reset(pick != 1, pick != 0);
      #(width);
      if ($urandom % 2) begin
        pin_a_n = 1'b1;
        #(gap / 5.0);
        pin_b_n = 1'b1;
      end else begin
        pin_b_n = 1'b1;
        #(gap / 5.0);
        pin_a_n = 1'b1;
      end
      if (trial % 40 == 39) begin
        expect_linked($sformatf("random resets, %0d done", trial + 1));
      end else begin
        #(gap);
      end
    end
    expect_linked("random resets, end");

    $display("resumes: side A %0d, side B %0d", session_a, session_b);
    if (errors == 0) begin
      $display("LINK_RESET PASS");
    end else begin
      $display("LINK_RESET FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
