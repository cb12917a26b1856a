// FFT unit testbench

`timescale 1ns/1ps

module fft_tb;

  localparam real PERIOD = 6.944;

  logic               core_clk = 1'b0;
  logic               core_rst_n_sync = 1'b0;
  logic               smp_valid = 1'b0;
  logic signed [8:0]  smp_i = '0;
  logic signed [8:0]  smp_q = '0;
  logic               restart = 1'b0;
  logic               bin_valid;
  logic [6:0]         bin_pos;
  logic signed [15:0] bin_i;
  logic signed [15:0] bin_q;

  string stimulus_name;
  string output_name;
  int    stimulus;
  int    results;
  int    cycles = 0;
  int    bin_count = 0;

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  fft128 dut (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (1'b0),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .restart         (restart),
    .bin_valid       (bin_valid),
    .bin_pos         (bin_pos),
    .bin_i           (bin_i),
    .bin_q           (bin_q)
  );

  // Record every valid bin with its cycle
  always @(posedge core_clk) begin
    if (core_rst_n_sync && bin_valid) begin
      $fdisplay(results, "%0d %0d %0d %0d", cycles, bin_pos, bin_i, bin_q);
      bin_count++;
    end
    if (core_rst_n_sync && $isunknown(bin_valid)) begin
      $display("ERROR: bin_valid unknown in cycle %0d", cycles);
    end
  end

  // Play one stimulus line a cycle: valid, I, Q, restart
  // Inputs change on the falling edge, so no simulator can order them against the rising one.
  initial begin
    int valid;
    int value_i;
    int value_q;
    int pulse;
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("output=%s", output_name)) begin
      $display("ERROR: +stimulus= and +output= are required");
      $finish;
    end
    stimulus = $fopen(stimulus_name, "r");
    results = $fopen(output_name, "w");
    if (stimulus == 0 || results == 0) begin
      $display("ERROR: cannot open %s or %s", stimulus_name, output_name);
      $finish;
    end
    repeat (5) @(posedge core_clk);
    core_rst_n_sync <= 1'b1;
    while ($fscanf(stimulus, "%d %d %d %d\n", valid, value_i, value_q, pulse) == 4) begin
      @(negedge core_clk);
      smp_valid <= valid[0];
      smp_i <= 9'(value_i);
      smp_q <= 9'(value_q);
      restart <= pulse[0];
      cycles++;
      if (cycles % 20000 == 0) begin
        $display("fft_tb: %0d cycles, %0d bins", cycles, bin_count);
      end
    end
    @(negedge core_clk);
    smp_valid <= 1'b0;
    restart <= 1'b0;
    repeat (4) @(posedge core_clk);
    $display("fft_tb: done after %0d cycles, %0d bins", cycles, bin_count);
    $fclose(results);
    $finish;
  end

endmodule
