// FFT first butterfly stage with its delay line in SRAM

module fft_ram_stage (
  input  logic              core_clk,
  input  logic              core_rst_n_sync,
  input  logic              scan_en,
  input  logic              advance,
  input  logic [6:0]        index,
  input  logic signed [8:0] in_i,
  input  logic signed [8:0] in_q,
  output logic signed [9:0] out_i,
  output logic signed [9:0] out_q,
  output logic              mem_en,
  output logic              mem_we,
  output logic [5:0]        mem_addr,
  output logic [63:0]       mem_wdata,
  input  logic [63:0]       mem_rdata
);

  // One memory word holds an even and an odd sample of 10-bit I and Q
  localparam int HALF = 20;

  logic              stage_clk;
  logic              slot_clk_0;
  logic              slot_clk_1;
  logic              even;
  logic              first_half;
  logic              turn;
  logic [4:0]        pair;
  logic [2*HALF-1:0] slot_0;
  logic [2*HALF-1:0] slot_1;
  logic [2*HALF-1:0] current;
  logic [HALF-1:0]   odd_hold;
  logic [HALF-1:0]   delayed;
  logic [HALF-1:0]   even_store;
  logic              read_issue;
  logic              read_wait;
  logic              read_done;
  logic              slot_issue;
  logic              slot_wait;
  logic              slot_done;

  logic signed [9:0] delayed_i;
  logic signed [9:0] delayed_q;
  logic signed [9:0] wide_i;
  logic signed [9:0] wide_q;
  logic signed [9:0] sum_i;
  logic signed [9:0] sum_q;
  logic signed [9:0] diff_i;
  logic signed [9:0] diff_q;
  logic signed [9:0] store_i;
  logic signed [9:0] store_q;

  // Clock the datapath only when a sample advances
  clock_gate u_gate (
    .clk     (core_clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  // Decode the sample's place in the frame and in its memory word
  // Sample n sits in word n[5:1], so the line delays it by exactly 64 samples.
  assign even = ~index[0];
  assign first_half = ~index[6];
  assign turn = index[6] & index[5];
  assign pair = index[5:1];

  // Read the delayed samples
  // An even sample reads its word's slot and parks the odd half, which frees the slot
  // for the read two words ahead.
  assign current = index[1] ? slot_1 : slot_0;
  assign delayed = even ? current[HALF-1:0] : odd_hold;
  assign delayed_i = delayed[9:0];
  assign delayed_q = delayed[19:10];

  always_ff @(posedge stage_clk) begin
    if (even) begin
      odd_hold <= current[2*HALF-1:HALF];
    end
  end

  // Butterfly
  assign wide_i = 10'(in_i);
  assign wide_q = 10'(in_q);
  assign sum_i = delayed_i + wide_i;
  assign sum_q = delayed_q + wide_q;
  assign diff_i = delayed_i - wide_i;
  assign diff_q = delayed_q - wide_q;

  // Choose what enters the delay line, turning the last quarter by -j
  always_comb begin
    if (first_half) begin
      store_i = wide_i;
      store_q = wide_q;
    end else if (turn) begin
      store_i = diff_q;
      store_q = -diff_i;
    end else begin
      store_i = diff_i;
      store_q = diff_q;
    end
  end

  // Register the stage output
  always_ff @(posedge stage_clk) begin
    if (first_half) begin
      out_i <= delayed_i;
      out_q <= delayed_q;
    end else begin
      out_i <= sum_i;
      out_q <= sum_q;
    end
  end

  // Issue memory accesses
  // Each even sample reads the word two ahead and each odd sample writes its own word, so
  // the one port sees at most one access a cycle whatever the bubbles.
  always_ff @(posedge stage_clk) begin
    if (even) begin
      even_store <= {store_q, store_i};
      mem_we <= 1'b0;
      mem_addr <= {1'b0, pair + 5'd2};
    end else begin
      mem_wdata <= {24'd0, store_q, store_i, even_store};
      mem_we <= 1'b1;
      mem_addr <= {1'b0, pair};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      mem_en <= 1'b0;
    end else begin
      mem_en <= advance;
    end
  end

  // Follow each read through the macro and the wrapper's output register
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      read_issue <= 1'b0;
      read_wait <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_issue <= advance & even;
      read_wait <= read_issue;
      read_done <= read_wait;
    end
  end

  always_ff @(posedge core_clk) begin
    slot_issue <= index[1];
    slot_wait <= slot_issue;
    slot_done <= slot_wait;
  end

  // Capture read data into the slot of its word's parity
  clock_gate u_slot_gate_0 (
    .clk     (core_clk),
    .en      (read_done & ~slot_done),
    .test_en (scan_en),
    .gclk    (slot_clk_0)
  );

  clock_gate u_slot_gate_1 (
    .clk     (core_clk),
    .en      (read_done & slot_done),
    .test_en (scan_en),
    .gclk    (slot_clk_1)
  );

  always_ff @(posedge slot_clk_0) begin
    slot_0 <= mem_rdata[2*HALF-1:0];
  end

  always_ff @(posedge slot_clk_1) begin
    slot_1 <= mem_rdata[2*HALF-1:0];
  end

endmodule
