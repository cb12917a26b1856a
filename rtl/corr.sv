// Sync-word correlator

module corr #(
  parameter int NUM_HYP = 4
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n_sync,
  input  logic                   scan_en,

  input  logic                   win_read,
  input  logic [6:0]             win_ch,

  input  logic                   disc_visit,
  input  logic [6:0]             disc_ch,
  input  logic                   disc_first1,
  input  logic                   disc_first2,
  input  logic                   disc_epres,
  input  logic                   disc_clear,
  input  logic                   disc_valid,
  input  logic                   disc_bit,
  input  logic                   disc_frame_last,

  input  logic [NUM_HYP*64-1:0]  sync_words,
  input  logic [NUM_HYP-1:0]     hyp_en,
  input  logic [6:0]             corr_thresh,

  output logic                   visit_valid,
  output logic [6:0]             visit_ch,
  output logic                   visit_first1,
  output logic                   visit_first2,
  output logic                   visit_epres,
  output logic                   visit_bit,
  output logic                   visit_flag,
  output logic [3:0]             visit_hyp,
  output logic                   frame_last
);

  // Hypotheses padded to a power of two for the selection tree
  localparam int LEVELS = (NUM_HYP > 1) ? $clog2(NUM_HYP) : 1;
  localparam int LEAVES = 1 << LEVELS;

  // Distance key of a disabled hypothesis, above any distance
  localparam logic [7:0] DISABLED = 8'h80;

  // Window read and write
  logic                       read_en;
  logic [6:0]                 read_ch;
  logic [31:0]                window_lo;
  logic [31:0]                window_hi;
  logic [63:0]                window_old;
  logic [63:0]                window_shift;
  logic [63:0]                window_new;
  logic                       write_en;
  logic [6:0]                 write_ch;
  logic [63:0]                write_window;

  // Stage 10
  logic                       clock_s11;
  logic [NUM_HYP-1:0][3:0][4:0] partial;

  // Stage 11
  logic                       s11_visit;
  logic                       s11_last;
  logic [6:0]                 s11_ch;
  logic                       s11_first1;
  logic                       s11_first2;
  logic                       s11_epres;
  logic                       s11_valid;
  logic                       s11_bit;
  logic [NUM_HYP-1:0][3:0][4:0] s11_partial;
  logic [NUM_HYP-1:0][6:0]    distance;
  logic [NUM_HYP-1:0][7:0]    key;
  logic [NUM_HYP-1:0]         match;
  logic                       clock_s12;

  // Stage 12
  logic                       s12_visit;
  logic                       s12_last;
  logic [6:0]                 s12_ch;
  logic                       s12_first1;
  logic                       s12_first2;
  logic                       s12_epres;
  logic                       s12_valid;
  logic                       s12_bit;
  logic [NUM_HYP-1:0][7:0]    s12_key;
  logic [NUM_HYP-1:0]         s12_match;
  logic [7:0]                 node_key [LEVELS+1][LEAVES];
  logic [3:0]                 node_hyp [LEVELS+1][LEAVES];
  logic                       node_match [LEVELS+1][LEAVES];
  logic                       best_enabled;
  logic                       clock_s13;

  // Stage 7: register the window read address

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      read_en <= 1'b0;
    end else begin
      read_en <= win_read;
    end
  end

  always_ff @(posedge core_clk) begin
    read_ch <= win_ch;
  end

  // Stages 8 and 9: read the window
  // The write of stage 11 never meets a read of its own channel, since visits
  // of one channel are at least 128 cycles apart.

  sram_2p256x32 u_win_lo (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (read_en),
    .rd_addr ({1'b0, read_ch}),
    .rd_data (window_lo),
    .wr_en   (write_en),
    .wr_addr ({1'b0, write_ch}),
    .wr_data (write_window[31:0])
  );

  sram_2p256x32 u_win_hi (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (read_en),
    .rd_addr ({1'b0, read_ch}),
    .rd_data (window_hi),
    .wr_en   (write_en),
    .wr_addr ({1'b0, write_ch}),
    .wr_data (write_window[63:32])
  );

  // Stage 10: shift the decision into the window and count mismatches

  // Shift the window, or clear it for write-back
  // A first visit always clears, so the unwritten words of a fresh channel are never used.
  assign window_old = {window_hi, window_lo};
  assign window_shift = {window_old[62:0], disc_bit};
  assign window_new = disc_clear ? 64'd0 : window_shift;

  // Count mismatches in four 16-bit parts per hypothesis
  // The counts take the shifted window without the clear, since a cleared visit is never
  // valid and so never flags; this keeps disc_clear off the 64 x NUM_HYP compare inputs.
  // Each window bit drives one XOR per hypothesis and the write register, so
  // buffering it is a plain fanout tree.
  for (genvar h = 0; h < NUM_HYP; h++) begin : g_hyp
    corr_distance u_distance (
      .window    (window_shift),
      .sync_word (sync_words[64 * h +: 64]),
      .counts    (partial[h])
    );
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      write_en <= 1'b0;
      s11_visit <= 1'b0;
      s11_last <= 1'b0;
    end else begin
      write_en <= disc_visit;
      s11_visit <= disc_visit;
      s11_last <= disc_frame_last;
    end
  end

  clock_gate u_gate_s11 (
    .clk     (core_clk),
    .en      (disc_visit),
    .test_en (scan_en),
    .gclk    (clock_s11)
  );

  always_ff @(posedge clock_s11) begin
    write_ch <= disc_ch;
    write_window <= window_new;
    s11_ch <= disc_ch;
    s11_first1 <= disc_first1;
    s11_first2 <= disc_first2;
    s11_epres <= disc_epres;
    s11_valid <= disc_valid;
    s11_bit <= disc_bit;
    s11_partial <= partial;
  end

  // Stage 11: add the partial counts and compare with the threshold

  for (genvar h = 0; h < NUM_HYP; h++) begin : g_distance
    assign distance[h] = 7'(s11_partial[h][0]) + 7'(s11_partial[h][1]) + 7'(s11_partial[h][2]) + 7'(s11_partial[h][3]);
    assign key[h] = hyp_en[h] ? {1'b0, distance[h]} : DISABLED;
    assign match[h] = hyp_en[h] & (distance[h] <= corr_thresh);
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      s12_visit <= 1'b0;
      s12_last <= 1'b0;
    end else begin
      s12_visit <= s11_visit;
      s12_last <= s11_last;
    end
  end

  clock_gate u_gate_s12 (
    .clk     (core_clk),
    .en      (s11_visit),
    .test_en (scan_en),
    .gclk    (clock_s12)
  );

  always_ff @(posedge clock_s12) begin
    s12_ch <= s11_ch;
    s12_first1 <= s11_first1;
    s12_first2 <= s11_first2;
    s12_epres <= s11_epres;
    s12_valid <= s11_valid;
    s12_bit <= s11_bit;
    s12_key <= key;
    s12_match <= match;
  end


  // Stage 12: select the best hypothesis, lowest distance and then lowest index

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < NUM_HYP) begin : g_used
      assign node_key[0][leaf] = s12_key[leaf];
      assign node_match[0][leaf] = s12_match[leaf];
    end else begin : g_padding
      assign node_key[0][leaf] = 8'hFF;
      assign node_match[0][leaf] = 1'b0;
    end
    assign node_hyp[0][leaf] = 4'(leaf);
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar node = 0; node < (LEAVES >> (level + 1)); node++) begin : g_node
      logic take_left;

      // Keep the lower index on a tie
      assign take_left = node_key[level][2 * node] <= node_key[level][2 * node + 1];
      assign node_key[level + 1][node] = take_left ? node_key[level][2 * node] : node_key[level][2 * node + 1];
      assign node_hyp[level + 1][node] = take_left ? node_hyp[level][2 * node] : node_hyp[level][2 * node + 1];
      assign node_match[level + 1][node] = take_left ? node_match[level][2 * node] : node_match[level][2 * node + 1];
    end
  end

  assign best_enabled = !node_key[LEVELS][0][7];

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      visit_valid <= 1'b0;
      visit_flag <= 1'b0;
      frame_last <= 1'b0;
    end else begin
      visit_valid <= s12_visit;
      visit_flag <= s12_visit & s12_valid & node_match[LEVELS][0];
      frame_last <= s12_last;
    end
  end

  clock_gate u_gate_s13 (
    .clk     (core_clk),
    .en      (s12_visit),
    .test_en (scan_en),
    .gclk    (clock_s13)
  );

  // Register the visit with its flag
  // The hypothesis of a valid visit is the best enabled one even when it
  // misses the threshold, and 0 otherwise.
  always_ff @(posedge clock_s13) begin
    visit_ch <= s12_ch;
    visit_first1 <= s12_first1;
    visit_first2 <= s12_first2;
    visit_epres <= s12_epres;
    visit_bit <= s12_bit;
    visit_hyp <= (s12_valid & best_enabled) ? node_hyp[LEVELS][0] : 4'd0;
  end

endmodule
