// ADC interface unit testbench

`timescale 1ns/1ps

module adc_if_tb;

  localparam real CORE_PERIOD = 6.944;
  localparam int GAP_CYCLES = 144;

  real adc_period = 15.625;
  int  errors = 0;

  logic              core_clk = 1'b0;
  logic              adc_clk = 1'b0;
  logic              core_pin_n = 1'b0;
  logic              adc_pin_n = 1'b0;
  logic              core_rst_n_sync;
  logic              adc_rst_n_sync;
  logic [31:0]       adc_data = '0;
  logic              adc_valid = 1'b0;
  logic              dc_en = 1'b1;
  logic              dc_en_used = 1'b1;
  logic              smp_valid;
  logic signed [8:0] smp_i;
  logic signed [8:0] smp_q;
  logic              restart;
  logic              adc_link_up;
  logic              adc_overflow;

  // Stimulus controls
  int  valid_percent = 100;
  int  dc_offset = 0;

  // Scoreboard: samples of words written into the FIFO, in order
  logic signed [7:0] queue_i [$];
  logic signed [7:0] queue_q [$];
  int signed         acc_i = 0;
  int signed         acc_q = 0;
  int                samples = 0;
  int                restarts = 0;
  int                offered = 0;
  int                pushed = 0;
  int                quiet = 0;
  logic              armed = 1'b0;
  int                log;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    void'($value$plusargs("adc_period=%f", adc_period));
    forever #(adc_period / 2.0) adc_clk = ~adc_clk;
  end

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_pin_n),
    .scan_mode (1'b0),
    .rst_n     (core_rst_n_sync)
  );

  reset_sync u_adc_reset (
    .clk       (adc_clk),
    .rst_n_pin (adc_pin_n),
    .scan_mode (1'b0),
    .rst_n     (adc_rst_n_sync)
  );

  adc_if dut (
    .adc_clk         (adc_clk),
    .adc_rst_n_sync  (adc_rst_n_sync),
    .adc_data        (adc_data),
    .adc_valid       (adc_valid),
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (1'b0),
    .dc_en           (dc_en),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .restart         (restart),
    .adc_link_up     (adc_link_up),
    .adc_overflow    (adc_overflow)
  );

  // Drive ADC words on the falling edge
  function automatic logic [7:0] component();
    int value;
    value = int'($urandom % 256) - 128 + dc_offset;
    if (value > 127) begin
      value = 127;
    end
    if (value < -128) begin
      value = -128;
    end
    return 8'(value);
  endfunction

  always @(negedge adc_clk) begin
    adc_valid <= ($urandom % 100) < valid_percent;
    adc_data <= {component(), component(), component(), component()};
  end

  // Follow the words that enter the FIFO
  // A clear on the ADC side empties the FIFO, and every word still queued with it. Words
  // written before the ADC side sees a core reset are dropped so, and the queue checks it.
  always @(posedge adc_clk) begin
    if (dut.in_valid && dut.adc_run) begin
      offered++;
    end
    if (dut.adc_clear) begin
      queue_i.delete();
      queue_q.delete();
    end else if (dut.push) begin
      pushed++;
      queue_i.push_back(dut.in_data[7:0]);
      queue_q.push_back(dut.in_data[15:8]);
      queue_i.push_back(dut.in_data[23:16]);
      queue_q.push_back(dut.in_data[31:24]);
    end
  end

  // Check each sample against the queue and the DC removal rule
  task automatic check_sample();
    logic signed [7:0] x_i;
    logic signed [7:0] x_q;
    int signed mean_i;
    int signed mean_q;
    int signed want_i;
    int signed want_q;
    if (queue_i.size() == 0) begin
      $display("ERROR %0.1f ns: sample (%0d, %0d) with no word queued", $realtime, smp_i, smp_q);
      errors++;
      return;
    end
    x_i = queue_i.pop_front();
    x_q = queue_q.pop_front();
    mean_i = acc_i >>> 12;
    mean_q = acc_q >>> 12;
    want_i = dc_en_used ? ((x_i - mean_i > 255) ? 255 : (x_i - mean_i < -255) ? -255 : x_i - mean_i) : x_i;
    want_q = dc_en_used ? ((x_q - mean_q > 255) ? 255 : (x_q - mean_q < -255) ? -255 : x_q - mean_q) : x_q;
    acc_i = ((acc_i + x_i - mean_i + (1 << 20)) & ((1 << 21) - 1)) - (1 << 20);
    acc_q = ((acc_q + x_q - mean_q + (1 << 20)) & ((1 << 21) - 1)) - (1 << 20);
    if (smp_i != want_i || smp_q != want_q) begin
      $display("ERROR %0.1f ns: sample (%0d, %0d), expected (%0d, %0d)", $realtime, smp_i, smp_q, want_i, want_q);
      errors++;
    end
    $fdisplay(log, "S %0d %0d %0d %0d %0d", x_i, x_q, smp_i, smp_q, dc_en_used);
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      acc_i = 0;
      acc_q = 0;
      armed = 1'b0;
      quiet = 0;
    end else begin
      if (smp_valid && restart) begin
        $display("ERROR %0.1f ns: sample and restart in one cycle", $realtime);
        errors++;
      end
      if (smp_valid) begin
        samples++;
        check_sample();
      end
      if (restart) begin
        restarts++;
        acc_i = 0;
        acc_q = 0;
        $fdisplay(log, "R");
      end

      // Model the gap rule: a restart in the 144th cycle without a sample
      if (restart && !dut.core_hold && dut.core_ack) begin
        armed = 1'b0;
        quiet = 0;
      end else if (quiet == GAP_CYCLES - 1 && armed) begin
        if (!restart) begin
          $display("ERROR %0.1f ns: no restart after %0d cycles without a sample", $realtime, GAP_CYCLES);
          errors++;
        end
        armed = 1'b0;
        quiet = 0;
      end else if (restart) begin
        $display("ERROR %0.1f ns: restart after only %0d quiet cycles (armed %0b)", $realtime, quiet, armed);
        errors++;
        armed = 1'b0;
        quiet = 0;
      end
      if (smp_valid) begin
        armed = 1'b1;
        quiet = 0;
      end else if (armed && dut.core_run) begin
        quiet++;
      end
    end

    // A sample leaves one cycle after the enable that shaped it
    dc_en_used = dc_en;
  end

  // Reset the core side at once in the testbench's copy, as the sample path is reset
  always @(negedge core_rst_n_sync) begin
    $fdisplay(log, "R");
  end

  // Wait for the link and check the status bits
  task automatic expect_link(input string name);
    int waited;
    waited = 0;
    while (!adc_link_up && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (!adc_link_up) begin
      $display("ERROR %s: link not up after %0d core cycles", name, waited);
      errors++;
    end else begin
      $display("%s: link up after %0d core cycles", name, waited);
    end
  endtask

  // Run for a number of core cycles and report progress
  task automatic run(input string name, input int cycles);
    int restarts_before;
    int samples_before;
    restarts_before = restarts;
    samples_before = samples;
    repeat (cycles) @(posedge core_clk);
    $display("%s: %0d samples, %0d restarts, overflow %0b, %0d words queued", name, samples - samples_before,
             restarts - restarts_before, adc_overflow, queue_i.size() / 2);
  endtask

  task automatic expect_restarts(input string name, input int earlier, input int count);
    if (restarts - earlier != count) begin
      $display("ERROR %s: %0d restarts, expected %0d", name, restarts - earlier, count);
      errors++;
    end
  endtask

  // Scenarios
  initial begin
    int seed;
    int earlier;
    string log_name;
    seed = 11;
    void'($urandom(seed));
    if (!$value$plusargs("log=%s", log_name)) begin
      log_name = "adc_if_samples.txt";
    end
    log = $fopen(log_name, "w");
    $display("adc_if: core %0.3f ns, ADC %0.3f ns", CORE_PERIOD, adc_period);

    // Power-up, core released first, words offered throughout
    #(97.0);
    core_pin_n = 1'b1;
    #(53.0);
    adc_pin_n = 1'b1;
    expect_link("power-up");
    earlier = restarts;
    run("full rate with DC offset", 4000);
    expect_restarts("power-up and full rate", earlier, 0);

    if (adc_period > CORE_PERIOD * 2.0) begin
      if (adc_overflow || pushed != offered) begin
        $display("ERROR full rate: overflow %0b, %0d words offered, %0d written", adc_overflow, offered, pushed);
        errors++;
      end
    end else if (!adc_overflow) begin
      $display("ERROR fast ADC: no overflow");
      errors++;
    end

    // Random valid pattern, DC removal off then on
    valid_percent = 60;
    dc_offset = -40;
    @(negedge core_clk);
    dc_en = 1'b0;
    run("random valid, DC removal off", 1500);
    @(negedge core_clk);
    dc_en = 1'b1;
    run("random valid, DC removal on", 1500);

    // Gap, then an idle input that must not restart again
    earlier = restarts;
    valid_percent = 0;
    run("gap", GAP_CYCLES + 100);
    expect_restarts("gap", earlier, 1);
    earlier = restarts;
    run("idle after the gap", 1000);
    expect_restarts("idle after the gap", earlier, 0);
    valid_percent = 90;
    dc_offset = 25;
    run("after the gap", 1500);

    // Gap one cycle short
    valid_percent = 0;
    repeat (GAP_CYCLES - 3) @(posedge core_clk);
    valid_percent = 100;
    run("pause just under the gap", 800);

    // ADC reset in mid-stream
    earlier = restarts;
    @(posedge adc_clk);
    #(3.0);
    adc_pin_n = 1'b0;
    #(120.0);
    if (adc_overflow || adc_link_up) begin
      $display("ERROR ADC reset: status not cleared (link %0b, overflow %0b)", adc_link_up, adc_overflow);
      errors++;
    end
    adc_pin_n = 1'b1;
    expect_link("ADC reset");
    run("after the ADC reset", 1500);
    expect_restarts("ADC reset", earlier, 1);

    // Short ADC reset pulse
    earlier = restarts;
    #(2.3);
    adc_pin_n = 1'b0;
    #(0.7);
    adc_pin_n = 1'b1;
    wait (!adc_link_up);
    expect_link("short ADC reset");
    run("after the short ADC reset", 1500);
    expect_restarts("short ADC reset", earlier, 1);

    // Core reset in mid-stream
    earlier = restarts;
    #(1.9);
    core_pin_n = 1'b0;
    #(80.0);
    core_pin_n = 1'b1;
    expect_link("core reset");
    if (adc_overflow) begin
      $display("ERROR core reset: overflow not cleared");
      errors++;
    end
    run("after the core reset", 1500);
    expect_restarts("core reset", earlier, 0);

    // Both together
    earlier = restarts;
    #(4.1);
    core_pin_n = 1'b0;
    adc_pin_n = 1'b0;
    #(60.0);
    adc_pin_n = 1'b1;
    #(45.0);
    core_pin_n = 1'b1;
    expect_link("both resets");
    run("after both resets", 1500);
    expect_restarts("both resets", earlier, 0);

    // Drain and check that every queued word came out
    valid_percent = 0;
    repeat (60) @(posedge core_clk);
    if (queue_i.size() != 0) begin
      $display("ERROR drain: %0d samples never came out", queue_i.size());
      errors++;
    end
    if (adc_period > CORE_PERIOD * 2.0 && pushed != offered) begin
      $display("ERROR: %0d words offered while linked, %0d written", offered, pushed);
      errors++;
    end

    $fclose(log);
    $display("adc_if: %0d samples, %0d restarts, %0d words offered while linked, %0d written",
             samples, restarts, offered, pushed);
    if (errors == 0) begin
      $display("ADC_IF PASS");
    end else begin
      $display("ADC_IF FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
