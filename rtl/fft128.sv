// 128-point streaming FFT

module fft128 (
  input  logic               core_clk,
  input  logic               core_rst_n_sync,
  input  logic               scan_en,
  input  logic               smp_valid,
  input  logic signed [8:0]  smp_i,
  input  logic signed [8:0]  smp_q,
  input  logic               restart,
  output logic               bin_valid,
  output logic [6:0]         bin_pos,
  output logic signed [15:0] bin_i,
  output logic signed [15:0] bin_q
);

  // Samples between an element's entry into a stage and its entry into the next
  // A butterfly stage delays by its span plus its output register, a twiddle by its pipeline.
  localparam int TWIDDLE_DEPTH = 3;
  localparam int AT_STAGE_2 = 64 + 1;
  localparam int AT_TWIDDLE_2 = AT_STAGE_2 + 32 + 1;
  localparam int AT_STAGE_3 = AT_TWIDDLE_2 + TWIDDLE_DEPTH;
  localparam int AT_STAGE_4 = AT_STAGE_3 + 16 + 1;
  localparam int AT_TWIDDLE_4 = AT_STAGE_4 + 8 + 1;
  localparam int AT_STAGE_5 = AT_TWIDDLE_4 + TWIDDLE_DEPTH;
  localparam int AT_STAGE_6 = AT_STAGE_5 + 4 + 1;
  localparam int AT_TWIDDLE_6 = AT_STAGE_6 + 2 + 1;
  localparam int AT_STAGE_7 = AT_TWIDDLE_6 + TWIDDLE_DEPTH;
  localparam int AT_OUTPUT = AT_STAGE_7 + 1 + 1;

  // Samples after a restart before the first bin of a whole frame reaches the output
  localparam int FILL = AT_OUTPUT - 1;

  logic               advance;
  logic [6:0]         count;
  logic [7:0]         fill;
  logic               primed;

  logic               mem_en;
  logic               mem_we;
  logic [5:0]         mem_addr;
  logic [63:0]        mem_wdata;
  logic [63:0]        mem_rdata;

  logic signed [9:0]  stage_1_i;
  logic signed [9:0]  stage_1_q;
  logic signed [10:0] stage_2_i;
  logic signed [10:0] stage_2_q;
  logic signed [10:0] twiddle_2_i;
  logic signed [10:0] twiddle_2_q;
  logic signed [11:0] stage_3_i;
  logic signed [11:0] stage_3_q;
  logic signed [12:0] stage_4_i;
  logic signed [12:0] stage_4_q;
  logic signed [12:0] twiddle_4_i;
  logic signed [12:0] twiddle_4_q;
  logic signed [13:0] stage_5_i;
  logic signed [13:0] stage_5_q;
  logic signed [14:0] stage_6_i;
  logic signed [14:0] stage_6_q;
  logic signed [14:0] twiddle_6_i;
  logic signed [14:0] twiddle_6_q;

  // Advance on every sample; a sample in a restart's cycle is dropped
  assign advance = smp_valid & ~restart;

  // Count samples since the restart
  // The count is the frame position of the sample at the input, and every stage finds the
  // position of its own element at a fixed distance behind it.
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      count <= 7'd0;
    end else if (restart) begin
      count <= 7'd0;
    end else if (advance) begin
      count <= count + 7'd1;
    end
  end

  // Wait for the first whole frame to reach the output
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      fill <= 8'd0;
    end else if (restart) begin
      fill <= 8'd0;
    end else if (advance && !primed) begin
      fill <= fill + 8'd1;
    end
  end

  assign primed = fill == 8'(FILL);

  // Stage 1, delay line in the macro
  fft_ram_stage u_stage_1 (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (scan_en),
    .advance         (advance),
    .index           (count),
    .in_i            (smp_i),
    .in_q            (smp_q),
    .out_i           (stage_1_i),
    .out_q           (stage_1_q),
    .mem_en          (mem_en),
    .mem_we          (mem_we),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_rdata       (mem_rdata)
  );

  sram_1p64x64 u_fft_dly (
    .clk     (core_clk),
    .scan_en (scan_en),
    .en      (mem_en),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .rdata   (mem_rdata)
  );

  // Stage 2 and its twiddle
  fft_stage #(
    .SPAN_LOG2 (5),
    .WIDTH     (10),
    .ROTATE    (1'b0)
  ) u_stage_2 (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .advance  (advance),
    .index    (count - 7'(AT_STAGE_2)),
    .in_i     (stage_1_i),
    .in_q     (stage_1_q),
    .out_i    (stage_2_i),
    .out_q    (stage_2_q)
  );

  fft_twiddle #(
    .SPAN_LOG2 (5),
    .WIDTH     (11)
  ) u_twiddle_2 (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .advance  (advance),
    .index    (count - 7'(AT_TWIDDLE_2)),
    .in_i     (stage_2_i),
    .in_q     (stage_2_q),
    .out_i    (twiddle_2_i),
    .out_q    (twiddle_2_q)
  );

  // Stages 3 and 4, twiddle after stage 4
  fft_stage #(
    .SPAN_LOG2 (4),
    .WIDTH     (11),
    .ROTATE    (1'b1)
  ) u_stage_3 (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .advance  (advance),
    .index    (count - 7'(AT_STAGE_3)),
    .in_i     (twiddle_2_i),
    .in_q     (twiddle_2_q),
    .out_i    (stage_3_i),
    .out_q    (stage_3_q)
  );

  fft_stage #(
    .SPAN_LOG2 (3),
    .WIDTH     (12),
    .ROTATE    (1'b0)
  ) u_stage_4 (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .advance  (advance),
    .index    (count - 7'(AT_STAGE_4)),
    .in_i     (stage_3_i),
    .in_q     (stage_3_q),
    .out_i    (stage_4_i),
    .out_q    (stage_4_q)
  );

  fft_twiddle #(
    .SPAN_LOG2 (3),
    .WIDTH     (13)
  ) u_twiddle_4 (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .advance  (advance),
    .index    (count - 7'(AT_TWIDDLE_4)),
    .in_i     (stage_4_i),
    .in_q     (stage_4_q),
    .out_i    (twiddle_4_i),
    .out_q    (twiddle_4_q)
  );

  // Stages 5 and 6, twiddle after stage 6
  // Stage 6 turns places 3 and 7 of each block of eight by -j, the quarter turn of their
  // twiddles, so the twiddle after it only multiplies by cos(pi/4).
  fft_stage #(
    .SPAN_LOG2 (2),
    .WIDTH     (13),
    .ROTATE    (1'b1)
  ) u_stage_5 (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .advance  (advance),
    .index    (count - 7'(AT_STAGE_5)),
    .in_i     (twiddle_4_i),
    .in_q     (twiddle_4_q),
    .out_i    (stage_5_i),
    .out_q    (stage_5_q)
  );

  fft_stage #(
    .SPAN_LOG2 (1),
    .WIDTH     (14),
    .ROTATE    (1'b1)
  ) u_stage_6 (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .advance  (advance),
    .index    (count - 7'(AT_STAGE_6)),
    .in_i     (stage_5_i),
    .in_q     (stage_5_q),
    .out_i    (stage_6_i),
    .out_q    (stage_6_q)
  );

  fft_twiddle_45 #(
    .WIDTH (15)
  ) u_twiddle_6 (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .advance  (advance),
    .index    (count - 7'(AT_TWIDDLE_6)),
    .in_i     (stage_6_i),
    .in_q     (stage_6_q),
    .out_i    (twiddle_6_i),
    .out_q    (twiddle_6_q)
  );

  // Stage 7, whose output register holds the bin
  fft_stage #(
    .SPAN_LOG2 (0),
    .WIDTH     (15),
    .ROTATE    (1'b0)
  ) u_stage_7 (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .advance  (advance),
    .index    (count - 7'(AT_STAGE_7)),
    .in_i     (twiddle_6_i),
    .in_q     (twiddle_6_q),
    .out_i    (bin_i),
    .out_q    (bin_q)
  );

  // Mark bins of whole frames with their output position
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      bin_valid <= 1'b0;
      bin_pos <= 7'd0;
    end else begin
      bin_valid <= advance & primed;
      if (advance) begin
        bin_pos <= count - 7'(FILL);
      end
    end
  end

endmodule
