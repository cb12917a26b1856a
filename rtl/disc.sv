// Lag-product discriminator

module disc (
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        scan_en,

  input  logic        restart,

  input  logic        bin_valid,
  input  logic [6:0]  bin_pos,
  input  logic [15:0] bin_i,
  input  logic [15:0] bin_q,

  input  logic [30:0] energy_thresh,
  input  logic [7:0]  guard,
  input  logic [3:0]  fb_weight,
  input  logic [2:0]  cfo_shift,
  input  logic [78:0] chan_mask,
  output logic [78:0] valid1,
  output logic [78:0] valid2,

  output logic        win_read,
  output logic [6:0]  win_ch,

  output logic        disc_visit,
  output logic [6:0]  disc_ch,
  output logic        disc_first1,
  output logic        disc_first2,
  output logic        disc_epres,
  output logic        disc_clear,
  output logic        disc_valid,
  output logic        disc_bit,
  output logic        disc_frame_last
);

  localparam int NUM_CHANNELS = 79;

  // Output position of a channel's bin
  // Channel k sits in bin (k - 39) mod 128, and the FFT emits bin b at position bitrev7(b).
  function automatic logic [6:0] channel_position(input int channel);
    logic [6:0] bin;
    logic [6:0] position;
    bin = 7'(channel + 89);
    for (int b = 0; b < 7; b++) begin
      position[b] = bin[6 - b];
    end
    return position;
  endfunction

  // Stage 0
  logic [NUM_CHANNELS-1:0] channel_hit;
  logic [NUM_CHANNELS-1:0] enabled_hit;
  logic                    s0_visit;
  logic                    s0_first1;
  logic                    s0_first2;
  logic                    s0_last;
  logic [6:0]              bin_index;
  logic [6:0]              s0_ch;

  // Stage 1
  logic                    clock_s1;
  logic                    s1_visit;
  logic                    s1_last;
  logic [6:0]              s1_ch;
  logic signed [15:0]      s1_i;
  logic signed [15:0]      s1_q;
  logic                    s1_first1;
  logic                    s1_first2;
  logic [31:0]             energy_sum;
  logic [31:0]             energy_carry;
  logic [31:0]             prev_data;
  logic [31:0]             hist_data;

  // Stage 2
  logic                    clock_s2;
  logic                    s2_visit;
  logic                    s2_last;
  logic [6:0]              s2_ch;
  logic signed [15:0]      s2_i;
  logic signed [15:0]      s2_q;
  logic                    s2_first1;
  logic                    s2_first2;
  logic [31:0]             s2_energy_sum;
  logic [31:0]             s2_energy_carry;
  logic [31:0]             energy;
  logic                    s2_epres;
  logic signed [16:0]      s2_sum_x;
  logic signed [16:0]      s2_diff_x;

  // Stage 3
  logic                    clock_s3;
  logic                    s3_visit;
  logic                    s3_last;
  logic [6:0]              s3_ch;
  logic signed [15:0]      s3_i;
  logic signed [15:0]      s3_q;
  logic                    s3_first1;
  logic                    s3_first2;
  logic                    s3_epres;
  logic signed [16:0]      s3_sum_x;
  logic signed [16:0]      s3_diff_x;
  logic                    s3_first;
  logic signed [13:0]      hist_cfo;
  logic [7:0]              hist_idle;
  logic                    hist_epres;
  logic signed [5:0]       hist_soft;
  logic                    s3_clear;
  logic                    s3_valid;
  logic [7:0]              s3_idle_next;
  logic [31:0]             product1_sum;
  logic [31:0]             product1_carry;
  logic [31:0]             product2_sum;
  logic [31:0]             product2_carry;
  logic [31:0]             product3_sum;
  logic [31:0]             product3_carry;

  // Stage 4
  logic                    clock_s4;
  logic                    s4_visit;
  logic                    s4_last;
  logic [6:0]              s4_ch;
  logic signed [15:0]      s4_i;
  logic signed [15:0]      s4_q;
  logic                    s4_first1;
  logic                    s4_first2;
  logic                    s4_epres;
  logic                    s4_clear;
  logic                    s4_valid;
  logic [7:0]              s4_idle_next;
  logic signed [13:0]      s4_cfo;
  logic signed [5:0]       s4_soft;
  logic [31:0]             s4_product1_sum;
  logic [31:0]             s4_product1_carry;
  logic [31:0]             s4_product2_sum;
  logic [31:0]             s4_product2_carry;
  logic [31:0]             s4_product3_sum;
  logic [31:0]             s4_product3_carry;
  logic signed [31:0]      s4_lag_re;
  logic signed [31:0]      s4_lag_im;
  logic signed [10:0]      weighted_soft;
  logic signed [9:0]       feedback;
  logic signed [9:0]       s4_offset;

  // Stage 5
  logic                    clock_s5;
  logic                    s5_visit;
  logic                    s5_last;
  logic [6:0]              s5_ch;
  logic signed [15:0]      s5_i;
  logic signed [15:0]      s5_q;
  logic                    s5_first1;
  logic                    s5_first2;
  logic                    s5_epres;
  logic                    s5_clear;
  logic                    s5_valid;
  logic [7:0]              s5_idle_next;
  logic signed [13:0]      s5_cfo;
  logic signed [9:0]       s5_offset;
  logic signed [31:0]      s5_lag_re;
  logic signed [31:0]      s5_lag_im;
  logic signed [14:0]      x0;
  logic signed [14:0]      y0;

  // Stage 6
  logic                    clock_s6;
  logic                    s6_visit;
  logic                    s6_last;
  logic [6:0]              s6_ch;
  logic signed [15:0]      s6_i;
  logic signed [15:0]      s6_q;
  logic                    s6_first1;
  logic                    s6_first2;
  logic                    s6_epres;
  logic                    s6_clear;
  logic                    s6_valid;
  logic [7:0]              s6_idle_next;
  logic signed [13:0]      s6_cfo;
  logic signed [9:0]       s6_offset;
  logic signed [14:0]      s6_x0;
  logic signed [14:0]      s6_y0;
  logic [15:0]             rotated_x;
  logic signed [16:0]      rotated_y;
  logic signed [10:0]      rotated_z;
  logic [15:0]             s6_x;
  logic signed [16:0]      s6_y;
  logic signed [10:0]      s6_z;

  // Stage 7
  logic                    clock_s7;
  logic                    s7_visit;
  logic                    s7_last;
  logic [6:0]              s7_ch;
  logic signed [15:0]      s7_i;
  logic signed [15:0]      s7_q;
  logic                    s7_first1;
  logic                    s7_first2;
  logic                    s7_epres;
  logic                    s7_clear;
  logic                    s7_valid;
  logic [7:0]              s7_idle_next;
  logic signed [13:0]      s7_cfo;
  logic signed [9:0]       s7_offset;
  logic [15:0]             s7_x_in;
  logic signed [16:0]      s7_y_in;
  logic signed [10:0]      s7_z_in;
  logic [15:0]             s7_x;
  logic signed [16:0]      s7_y;
  logic signed [10:0]      s7_z;

  // Stage 8
  logic                    clock_s8;
  logic                    s8_visit;
  logic                    s8_last;
  logic [6:0]              s8_ch;
  logic signed [15:0]      s8_i;
  logic signed [15:0]      s8_q;
  logic                    s8_first1;
  logic                    s8_first2;
  logic                    s8_epres;
  logic                    s8_clear;
  logic                    s8_valid;
  logic [7:0]              s8_idle_next;
  logic signed [13:0]      s8_cfo;
  logic signed [9:0]       s8_offset;
  logic [15:0]             s8_x_in;
  logic signed [16:0]      s8_y_in;
  logic signed [10:0]      s8_z_in;
  logic [15:0]             s8_x;
  logic signed [16:0]      s8_y;
  logic [1:0]              s8_turns;
  logic signed [9:0]       s8_error_base;
  logic signed [9:0]       s8_corrected_base;

  // Stage 9
  logic                    clock_s9;
  logic                    s9_visit;
  logic                    s9_last;
  logic [6:0]              s9_ch;
  logic signed [15:0]      s9_i;
  logic signed [15:0]      s9_q;
  logic                    s9_first1;
  logic                    s9_first2;
  logic                    s9_epres;
  logic                    s9_clear;
  logic                    s9_valid;
  logic [7:0]              s9_idle_next;
  logic signed [13:0]      s9_cfo;
  logic [15:0]             s9_x;
  logic signed [16:0]      s9_y;
  logic [1:0]              s9_turns;
  logic signed [9:0]       s9_error_base;
  logic signed [9:0]       s9_corrected_base;
  logic                    decision;
  logic signed [13:0]      cfo_next;
  logic signed [5:0]       soft_next;

  // Stage 10
  logic                    clock_s10;
  logic [31:0]             prev_write;
  logic [31:0]             hist_write;

  // Decode the channel of the bin
  for (genvar k = 0; k < NUM_CHANNELS; k++) begin : g_hit
    assign channel_hit[k] = bin_valid & (bin_pos == channel_position(k));
  end

  assign enabled_hit = channel_hit & chan_mask;
  assign s0_visit = |enabled_hit;
  assign s0_first1 = ~|(channel_hit & valid1);
  assign s0_first2 = ~|(channel_hit & valid2);
  assign s0_last = bin_valid & (bin_pos == 7'd127);

  // Number the channel from the bin index
  for (genvar b = 0; b < 7; b++) begin : g_bin_index
    assign bin_index[b] = bin_pos[6 - b];
  end

  assign s0_ch = bin_index + 7'd39;

  // Update the channel valid vectors
  // A restart in the cycle of a visit wins, since that bin is from before the restart.
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      valid1 <= '0;
      valid2 <= '0;
    end else begin
      valid1 <= valid1 | enabled_hit;
      if (restart) begin
        valid2 <= '0;
      end else begin
        valid2 <= (valid2 & ~channel_hit) | enabled_hit;
      end
    end
  end

  // Carry the visit and frame-end flags down the pipeline
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      s1_visit <= 1'b0;
      s2_visit <= 1'b0;
      s3_visit <= 1'b0;
      s4_visit <= 1'b0;
      s5_visit <= 1'b0;
      s6_visit <= 1'b0;
      s7_visit <= 1'b0;
      s8_visit <= 1'b0;
      s9_visit <= 1'b0;
      disc_visit <= 1'b0;
      s1_last <= 1'b0;
      s2_last <= 1'b0;
      s3_last <= 1'b0;
      s4_last <= 1'b0;
      s5_last <= 1'b0;
      s6_last <= 1'b0;
      s7_last <= 1'b0;
      s8_last <= 1'b0;
      s9_last <= 1'b0;
      disc_frame_last <= 1'b0;
    end else begin
      s1_visit <= s0_visit;
      s2_visit <= s1_visit;
      s3_visit <= s2_visit;
      s4_visit <= s3_visit;
      s5_visit <= s4_visit;
      s6_visit <= s5_visit;
      s7_visit <= s6_visit;
      s8_visit <= s7_visit;
      s9_visit <= s8_visit;
      disc_visit <= s9_visit;
      s1_last <= s0_last;
      s2_last <= s1_last;
      s3_last <= s2_last;
      s4_last <= s3_last;
      s5_last <= s4_last;
      s6_last <= s5_last;
      s7_last <= s6_last;
      s8_last <= s7_last;
      s9_last <= s8_last;
      disc_frame_last <= s9_last;
    end
  end

  // Stage 0: register the bin and the history read address

  clock_gate u_gate_s1 (
    .clk     (core_clk),
    .en      (s0_visit),
    .test_en (scan_en),
    .gclk    (clock_s1)
  );

  always_ff @(posedge clock_s1) begin
    s1_ch <= s0_ch;
    s1_i <= bin_i;
    s1_q <= bin_q;
    s1_first1 <= s0_first1;
    s1_first2 <= s0_first2;
  end

  // Stage 1: read the history, square the bin

  // Write back in stage 10, on port B
  // Visits of one channel are at least 128 cycles apart, so a write never meets
  // a read of its own channel and the history needs no bypass.
  sram_2p256x32 u_prev_bin (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (s1_visit),
    .rd_addr ({1'b0, s1_ch}),
    .rd_data (prev_data),
    .wr_en   (disc_visit),
    .wr_addr ({1'b0, disc_ch}),
    .wr_data (prev_write)
  );

  sram_2p256x32 u_soft_hist (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (s1_visit),
    .rd_addr ({1'b0, s1_ch}),
    .rd_data (hist_data),
    .wr_en   (disc_visit),
    .wr_addr ({1'b0, disc_ch}),
    .wr_data (hist_write)
  );

  disc_energy u_energy (
    .in_i  (s1_i),
    .in_q  (s1_q),
    .sum   (energy_sum),
    .carry (energy_carry)
  );

  clock_gate u_gate_s2 (
    .clk     (core_clk),
    .en      (s1_visit),
    .test_en (scan_en),
    .gclk    (clock_s2)
  );

  always_ff @(posedge clock_s2) begin
    s2_ch <= s1_ch;
    s2_i <= s1_i;
    s2_q <= s1_q;
    s2_first1 <= s1_first1;
    s2_first2 <= s1_first2;
    s2_energy_sum <= energy_sum;
    s2_energy_carry <= energy_carry;
  end

  // Stage 2: energy threshold, pre-adds of the bin

  assign energy = s2_energy_sum + s2_energy_carry;
  assign s2_epres = energy > {1'b0, energy_thresh};
  assign s2_sum_x = s2_i + s2_q;
  assign s2_diff_x = s2_q - s2_i;

  clock_gate u_gate_s3 (
    .clk     (core_clk),
    .en      (s2_visit),
    .test_en (scan_en),
    .gclk    (clock_s3)
  );

  always_ff @(posedge clock_s3) begin
    s3_ch <= s2_ch;
    s3_i <= s2_i;
    s3_q <= s2_q;
    s3_first1 <= s2_first1;
    s3_first2 <= s2_first2;
    s3_epres <= s2_epres;
    s3_sum_x <= s2_sum_x;
    s3_diff_x <= s2_diff_x;
  end

  // Stage 3: history, clear decision, lag products in carry-save form

  // Replace the history of a first visit
  assign s3_first = s3_first1 | s3_first2;
  assign hist_cfo = s3_first ? 14'sd0 : hist_data[31:18];
  assign hist_idle = s3_first ? 8'd255 : hist_data[17:10];
  assign hist_epres = s3_first ? 1'b0 : hist_data[9];
  assign hist_soft = s3_first ? 6'sd0 : hist_data[8:3];

  // Clear the history when energy returns after the guard time
  assign s3_clear = s3_first | (s3_epres & ~hist_epres & (hist_idle >= guard));
  assign s3_valid = s3_epres & ~s3_clear;
  assign s3_idle_next = s3_epres ? 8'd0 : ((hist_idle == 8'd255) ? 8'd255 : hist_idle + 8'd1);

  // Multiply by the conjugate of the previous bin
  disc_lag_product u_lag (
    .bin_i          (s3_i),
    .sum_x          (s3_sum_x),
    .diff_x         (s3_diff_x),
    .previous       (prev_data),
    .product1_sum   (product1_sum),
    .product1_carry (product1_carry),
    .product2_sum   (product2_sum),
    .product2_carry (product2_carry),
    .product3_sum   (product3_sum),
    .product3_carry (product3_carry)
  );

  clock_gate u_gate_s4 (
    .clk     (core_clk),
    .en      (s3_visit),
    .test_en (scan_en),
    .gclk    (clock_s4)
  );

  always_ff @(posedge clock_s4) begin
    s4_ch <= s3_ch;
    s4_i <= s3_i;
    s4_q <= s3_q;
    s4_first1 <= s3_first1;
    s4_first2 <= s3_first2;
    s4_epres <= s3_epres;
    s4_clear <= s3_clear;
    s4_valid <= s3_valid;
    s4_idle_next <= s3_idle_next;
    s4_cfo <= hist_cfo;
    s4_soft <= hist_soft;
    s4_product1_sum <= product1_sum;
    s4_product1_carry <= product1_carry;
    s4_product2_sum <= product2_sum;
    s4_product2_carry <= product2_carry;
    s4_product3_sum <= product3_sum;
    s4_product3_carry <= product3_carry;
  end

  // Stage 4: resolve the lag product, form the slicer offset

  assign s4_lag_re = s4_product1_sum + s4_product1_carry + s4_product2_sum + s4_product2_carry;
  assign s4_lag_im = s4_product1_sum + s4_product1_carry + s4_product3_sum + s4_product3_carry;

  // Offset the phase by the carrier estimate and the feedback term
  assign weighted_soft = $signed({1'b0, fb_weight}) * s4_soft;
  assign feedback = 10'(weighted_soft >>> 1);
  assign s4_offset = s4_cfo[13:4] + feedback;

  clock_gate u_gate_s5 (
    .clk     (core_clk),
    .en      (s4_visit),
    .test_en (scan_en),
    .gclk    (clock_s5)
  );

  always_ff @(posedge clock_s5) begin
    s5_ch <= s4_ch;
    s5_i <= s4_i;
    s5_q <= s4_q;
    s5_first1 <= s4_first1;
    s5_first2 <= s4_first2;
    s5_epres <= s4_epres;
    s5_clear <= s4_clear;
    s5_valid <= s4_valid;
    s5_idle_next <= s4_idle_next;
    s5_cfo <= s4_cfo;
    s5_offset <= s4_offset;
    s5_lag_re <= s4_lag_re;
    s5_lag_im <= s4_lag_im;
  end

  // Stage 5: normalize the lag product to 14 bits

  disc_normalize u_normalize (
    .lag_re (s5_lag_re),
    .lag_im (s5_lag_im),
    .x0     (x0),
    .y0     (y0)
  );

  clock_gate u_gate_s6 (
    .clk     (core_clk),
    .en      (s5_visit),
    .test_en (scan_en),
    .gclk    (clock_s6)
  );

  always_ff @(posedge clock_s6) begin
    s6_ch <= s5_ch;
    s6_i <= s5_i;
    s6_q <= s5_q;
    s6_first1 <= s5_first1;
    s6_first2 <= s5_first2;
    s6_epres <= s5_epres;
    s6_clear <= s5_clear;
    s6_valid <= s5_valid;
    s6_idle_next <= s5_idle_next;
    s6_cfo <= s5_cfo;
    s6_offset <= s5_offset;
    s6_x0 <= x0;
    s6_y0 <= y0;
  end

  // Stage 6: quadrant rotation, CORDIC iterations 0 and 1

  disc_cordic_start u_cordic_start (
    .x_in  (s6_x0),
    .y_in  (s6_y0),
    .x_out (rotated_x),
    .y_out (rotated_y),
    .z_out (rotated_z)
  );

  disc_cordic #(
    .FIRST (1),
    .COUNT (1)
  ) u_cordic_s6 (
    .x_in  (rotated_x),
    .y_in  (rotated_y),
    .z_in  (rotated_z),
    .x_out (s6_x),
    .y_out (s6_y),
    .z_out (s6_z),
    .turns ()
  );

  clock_gate u_gate_s7 (
    .clk     (core_clk),
    .en      (s6_visit),
    .test_en (scan_en),
    .gclk    (clock_s7)
  );

  always_ff @(posedge clock_s7) begin
    s7_ch <= s6_ch;
    s7_i <= s6_i;
    s7_q <= s6_q;
    s7_first1 <= s6_first1;
    s7_first2 <= s6_first2;
    s7_epres <= s6_epres;
    s7_clear <= s6_clear;
    s7_valid <= s6_valid;
    s7_idle_next <= s6_idle_next;
    s7_cfo <= s6_cfo;
    s7_offset <= s6_offset;
    s7_x_in <= s6_x;
    s7_y_in <= s6_y;
    s7_z_in <= s6_z;
  end

  // Stage 7: CORDIC iterations 2 and 3, window read request

  disc_cordic #(
    .FIRST (2),
    .COUNT (2)
  ) u_cordic_s7 (
    .x_in  (s7_x_in),
    .y_in  (s7_y_in),
    .z_in  (s7_z_in),
    .x_out (s7_x),
    .y_out (s7_y),
    .z_out (s7_z),
    .turns ()
  );

  assign win_read = s7_visit;
  assign win_ch = s7_ch;

  clock_gate u_gate_s8 (
    .clk     (core_clk),
    .en      (s7_visit),
    .test_en (scan_en),
    .gclk    (clock_s8)
  );

  always_ff @(posedge clock_s8) begin
    s8_ch <= s7_ch;
    s8_i <= s7_i;
    s8_q <= s7_q;
    s8_first1 <= s7_first1;
    s8_first2 <= s7_first2;
    s8_epres <= s7_epres;
    s8_clear <= s7_clear;
    s8_valid <= s7_valid;
    s8_idle_next <= s7_idle_next;
    s8_cfo <= s7_cfo;
    s8_offset <= s7_offset;
    s8_x_in <= s7_x;
    s8_y_in <= s7_y;
    s8_z_in <= s7_z;
  end

  // Stage 8: CORDIC iterations 4 and 5, phase references

  disc_cordic #(
    .FIRST (4),
    .COUNT (2),
    .ANGLE (1'b0)
  ) u_cordic_s8 (
    .x_in  (s8_x_in),
    .y_in  (s8_y_in),
    .z_in  (s8_z_in),
    .x_out (s8_x),
    .y_out (s8_y),
    .z_out (),
    .turns (s8_turns)
  );

  // Refer the angle so far to the carrier estimate and to the slicer offset
  // The remaining turns of +-10, +-5, +-3 and +-1 are added in stage 9.
  assign s8_error_base = s8_z_in[9:0] - s8_cfo[13:4];
  assign s8_corrected_base = s8_z_in[9:0] - s8_offset;

  clock_gate u_gate_s9 (
    .clk     (core_clk),
    .en      (s8_visit),
    .test_en (scan_en),
    .gclk    (clock_s9)
  );

  always_ff @(posedge clock_s9) begin
    s9_ch <= s8_ch;
    s9_i <= s8_i;
    s9_q <= s8_q;
    s9_first1 <= s8_first1;
    s9_first2 <= s8_first2;
    s9_epres <= s8_epres;
    s9_clear <= s8_clear;
    s9_valid <= s8_valid;
    s9_idle_next <= s8_idle_next;
    s9_cfo <= s8_cfo;
    s9_x <= s8_x;
    s9_y <= s8_y;
    s9_turns <= s8_turns;
    s9_error_base <= s8_error_base;
    s9_corrected_base <= s8_corrected_base;
  end

  // Stage 9: CORDIC iterations 6 and 7, slice the phase, update the carrier estimate

  disc_slicer u_slicer (
    .x_in           (s9_x),
    .y_in           (s9_y),
    .turns          (s9_turns),
    .error_base     (s9_error_base),
    .corrected_base (s9_corrected_base),
    .cfo            (s9_cfo),
    .cfo_shift      (cfo_shift),
    .clear          (s9_clear),
    .valid          (s9_valid),
    .decision       (decision),
    .soft_next      (soft_next),
    .cfo_next       (cfo_next)
  );

  clock_gate u_gate_s10 (
    .clk     (core_clk),
    .en      (s9_visit),
    .test_en (scan_en),
    .gclk    (clock_s10)
  );

  // Register the visit for the correlator and the history write-back
  always_ff @(posedge clock_s10) begin
    disc_ch <= s9_ch;
    disc_first1 <= s9_first1;
    disc_first2 <= s9_first2;
    disc_epres <= s9_epres;
    disc_clear <= s9_clear;
    disc_valid <= s9_valid;
    disc_bit <= decision;
    prev_write <= {s9_i, s9_q};
    hist_write <= {cfo_next, s9_idle_next, s9_epres, soft_next, 3'b000};
  end

endmodule
