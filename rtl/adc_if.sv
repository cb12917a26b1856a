// ADC interface and sample crossing

module adc_if (
  input  logic              adc_clk,
  input  logic              adc_rst_n_sync,
  input  logic [31:0]       adc_data,
  input  logic              adc_valid,
  input  logic              core_clk,
  input  logic              core_rst_n_sync,
  input  logic              scan_en,
  input  logic              dc_en,
  output logic              smp_valid,
  output logic signed [8:0] smp_i,
  output logic signed [8:0] smp_q,
  output logic              restart,
  output logic              adc_link_up,
  output logic              adc_overflow
);

  // Core cycles without a sample that make a gap
  localparam int GAP_CYCLES = 144;

  // ADC side
  logic        in_valid;
  logic [31:0] in_data;
  logic        adc_hold;
  logic        adc_ack;
  logic        adc_clear;
  logic        adc_run;
  logic [3:0]  read_gray_sync;
  logic        full;
  logic        push;
  logic [3:0]  write_bin;
  logic [3:0]  write_bin_next;
  logic [3:0]  write_gray;
  logic        overflow;
  logic [7:0]  word_clk;
  logic [31:0] storage [8];

  // Core side
  logic        core_hold;
  logic        core_ack;
  logic        core_clear;
  logic        core_run;
  logic        core_ack_before;
  logic [3:0]  write_gray_sync;
  logic        overflow_sync;
  logic        empty;
  logic        pop;
  logic [3:0]  read_bin;
  logic [3:0]  read_bin_next;
  logic [3:0]  read_gray;
  logic        word_clk_core;
  logic        sample_clk;
  logic [31:0] word;
  logic        word_valid;
  logic        second;
  logic        fire;
  logic        gap;
  logic        armed;
  logic [7:0]  idle_cycles;
  logic        restart_next;

  // DC removal
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [20:0] acc_i;
  logic signed [20:0] acc_q;
  logic signed [8:0]  mean_i;
  logic signed [8:0]  mean_q;
  logic signed [9:0]  offset_i;
  logic signed [9:0]  offset_q;
  logic signed [8:0]  clean_i;
  logic signed [8:0]  clean_q;

  // Register the ADC pins at once
  always_ff @(posedge adc_clk) begin
    in_data <= adc_data;
  end

  always_ff @(posedge adc_clk or negedge adc_rst_n_sync) begin
    if (!adc_rst_n_sync) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= adc_valid;
    end
  end

  // Reset handshake, ADC side
  link_reset u_adc_link (
    .clk        (adc_clk),
    .rst_n      (adc_rst_n_sync),
    .other_hold (core_hold),
    .other_ack  (core_ack),
    .hold       (adc_hold),
    .ack        (adc_ack),
    .clear      (adc_clear),
    .run        (adc_run)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_read_sync (
    .clk   (adc_clk),
    .rst_n (adc_rst_n_sync),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // Write a word unless the FIFO is full
  // Words that arrive while the link is down are dropped without a mark.
  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign push = adc_run & in_valid & ~full;
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge adc_clk) begin
    if (adc_clear) begin
      write_bin <= 4'd0;
      write_gray <= 4'd0;
    end else if (push) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_storage
    clock_gate u_gate (
      .clk     (adc_clk),
      .en      (push && write_bin[2:0] == 3'(slot)),
      .test_en (scan_en),
      .gclk    (word_clk[slot])
    );

    logic [31:0] held;

    always_ff @(posedge word_clk[slot]) begin
      held <= in_data;
    end

    assign storage[slot] = held;
  end

  // Mark a word dropped on a full FIFO until the next reset of either side
  always_ff @(posedge adc_clk or negedge adc_rst_n_sync) begin
    if (!adc_rst_n_sync) begin
      overflow <= 1'b0;
    end else if (adc_clear) begin
      overflow <= 1'b0;
    end else if (adc_run && in_valid && full) begin
      overflow <= 1'b1;
    end
  end

  // Reset handshake, core side
  link_reset u_core_link (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .other_hold (adc_hold),
    .other_ack  (adc_ack),
    .hold       (core_hold),
    .ack        (core_ack),
    .clear      (core_clear),
    .run        (core_run)
  );

  sync_2ff #(
    .WIDTH (5)
  ) u_write_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .d     ({overflow, write_gray}),
    .q     ({overflow_sync, write_gray_sync})
  );

  // Read a word when the held one is used up
  assign empty = read_gray == write_gray_sync;
  assign pop = core_run & ~empty & (~word_valid | second) & ~restart_next;
  assign read_bin_next = read_bin + 4'd1;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      read_bin <= 4'd0;
      read_gray <= 4'd0;
    end else if (pop) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  clock_gate u_word_gate (
    .clk     (core_clk),
    .en      (pop),
    .test_en (scan_en),
    .gclk    (word_clk_core)
  );

  always_ff @(posedge word_clk_core) begin
    word <= storage[read_bin[2:0]];
  end

  // Hand out the word's two samples in consecutive cycles
  assign fire = word_valid & ~restart_next;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      word_valid <= 1'b0;
      second <= 1'b0;
    end else if (restart_next) begin
      word_valid <= 1'b0;
      second <= 1'b0;
    end else begin
      word_valid <= pop | (word_valid & ~second);
      second <= word_valid & ~second;
    end
  end

  // Restart on a gap once a sample has passed, or when the ADC side is seen in reset
  // A core reset restarts everything anyway, so an ADC hold met during the core's own
  // handshake makes no restart.
  assign gap = armed & core_run & ~word_valid & (idle_cycles == 8'(GAP_CYCLES - 1));
  assign restart_next = gap | (core_ack & ~core_ack_before & ~core_hold);

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      core_ack_before <= 1'b0;
      armed <= 1'b0;
      idle_cycles <= 8'd0;
      restart <= 1'b0;
    end else begin
      core_ack_before <= core_ack;
      restart <= restart_next;
      if (restart_next) begin
        armed <= 1'b0;
        idle_cycles <= 8'd0;
      end else if (fire) begin
        armed <= 1'b1;
        idle_cycles <= 8'd0;
      end else if (armed && core_run) begin
        idle_cycles <= idle_cycles + 8'd1;
      end
    end
  end

  // Remove DC with a running mean of 4096 samples
  assign sample_i = second ? word[23:16] : word[7:0];
  assign sample_q = second ? word[31:24] : word[15:8];
  assign mean_i = acc_i[20:12];
  assign mean_q = acc_q[20:12];
  assign offset_i = 10'(sample_i) - 10'(mean_i);
  assign offset_q = 10'(sample_q) - 10'(mean_q);

  always_comb begin
    if (!dc_en) begin
      clean_i = 9'(sample_i);
    end else if (offset_i > 10'sd255) begin
      clean_i = 9'sd255;
    end else if (offset_i < -10'sd255) begin
      clean_i = -9'sd255;
    end else begin
      clean_i = 9'(offset_i);
    end
    if (!dc_en) begin
      clean_q = 9'(sample_q);
    end else if (offset_q > 10'sd255) begin
      clean_q = 9'sd255;
    end else if (offset_q < -10'sd255) begin
      clean_q = -9'sd255;
    end else begin
      clean_q = 9'(offset_q);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      acc_i <= 21'sd0;
      acc_q <= 21'sd0;
    end else if (restart_next) begin
      acc_i <= 21'sd0;
      acc_q <= 21'sd0;
    end else if (fire) begin
      acc_i <= acc_i + 21'(offset_i);
      acc_q <= acc_q + 21'(offset_q);
    end
  end

  // Register the sample
  clock_gate u_sample_gate (
    .clk     (core_clk),
    .en      (fire),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    smp_i <= clean_i;
    smp_q <= clean_q;
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      smp_valid <= 1'b0;
      adc_link_up <= 1'b0;
      adc_overflow <= 1'b0;
    end else begin
      smp_valid <= fire;
      adc_link_up <= core_run;
      adc_overflow <= overflow_sync & core_run;
    end
  end

endmodule
