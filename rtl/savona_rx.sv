// savona_rx top level

module savona_rx #(
  parameter int NUM_HYP = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [31:0] adc_data,
  input  logic        adc_valid,
  output logic [31:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  output logic        ring_out
);

  logic                  core_rst_n_sync;
  logic                  adc_rst_n_sync;
  logic                  ring_rst_n_sync;

  logic                  smp_valid;
  logic signed [8:0]     smp_i;
  logic signed [8:0]     smp_q;
  logic                  restart;
  logic                  adc_link_up;
  logic                  adc_overflow;

  logic                  bin_valid;
  logic [6:0]            bin_pos;
  logic signed [15:0]    bin_i;
  logic signed [15:0]    bin_q;

  logic                  win_read;
  logic [6:0]            win_ch;
  logic                  disc_visit;
  logic [6:0]            disc_ch;
  logic                  disc_first1;
  logic                  disc_first2;
  logic                  disc_epres;
  logic                  disc_clear;
  logic                  disc_valid;
  logic                  disc_bit;
  logic                  disc_frame_last;
  logic [78:0]           valid1;
  logic [78:0]           valid2;

  logic                  visit_valid;
  logic [6:0]            visit_ch;
  logic                  visit_first1;
  logic                  visit_first2;
  logic                  visit_epres;
  logic                  visit_bit;
  logic                  visit_flag;
  logic [3:0]            visit_hyp;
  logic                  frame_last;

  logic                  room_one;
  logic                  room_two;
  logic                  event_push;
  logic                  event_long;
  logic [31:0]           event_word;
  logic [31:0]           event_stamp;
  logic                  event_lost;
  logic                  pkt_drop;
  logic                  dec_drop;
  logic [20:0]           frame;

  logic                  reg_req;
  logic                  reg_write;
  logic [5:0]            reg_addr;
  logic [31:0]           reg_wdata;
  logic [31:0]           reg_rdata;

  logic                  dc_en;
  logic                  dec_en;
  logic [30:0]           energy_thresh;
  logic [7:0]            guard;
  logic [3:0]            fb_weight;
  logic [2:0]            cfo_shift;
  logic [6:0]            corr_thresh;
  logic [NUM_HYP-1:0]    hyp_en;
  logic [11:0]           max_bits;
  logic [78:0]           chan_mask;
  logic [NUM_HYP*64-1:0] sync_words;

  // Release each domain's reset on its own clock
  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n_sync)
  );

  reset_sync u_adc_rst (
    .clk       (adc_clk),
    .rst_n_pin (adc_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (adc_rst_n_sync)
  );

  reset_sync u_ring_rst (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (ring_rst_n_sync)
  );

  // Cross samples into the core
  adc_if u_adc (
    .adc_clk         (adc_clk),
    .adc_rst_n_sync  (adc_rst_n_sync),
    .adc_data        (adc_data),
    .adc_valid       (adc_valid),
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (scan_en),
    .dc_en           (dc_en),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .restart         (restart),
    .adc_link_up     (adc_link_up),
    .adc_overflow    (adc_overflow)
  );

  // Transform each frame into bins
  fft128 u_fft (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .restart         (restart),
    .bin_valid       (bin_valid),
    .bin_pos         (bin_pos),
    .bin_i           (bin_i),
    .bin_q           (bin_q)
  );

  // Demodulate every channel bin
  disc u_disc (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (scan_en),
    .restart         (restart),
    .bin_valid       (bin_valid),
    .bin_pos         (bin_pos),
    .bin_i           (bin_i),
    .bin_q           (bin_q),
    .energy_thresh   (energy_thresh),
    .guard           (guard),
    .fb_weight       (fb_weight),
    .cfo_shift       (cfo_shift),
    .chan_mask       (chan_mask),
    .valid1          (valid1),
    .valid2          (valid2),
    .win_read        (win_read),
    .win_ch          (win_ch),
    .disc_visit      (disc_visit),
    .disc_ch         (disc_ch),
    .disc_first1     (disc_first1),
    .disc_first2     (disc_first2),
    .disc_epres      (disc_epres),
    .disc_clear      (disc_clear),
    .disc_valid      (disc_valid),
    .disc_bit        (disc_bit),
    .disc_frame_last (disc_frame_last)
  );

  // Match bit windows against the sync words
  corr #(
    .NUM_HYP (NUM_HYP)
  ) u_corr (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (scan_en),
    .win_read        (win_read),
    .win_ch          (win_ch),
    .disc_visit      (disc_visit),
    .disc_ch         (disc_ch),
    .disc_first1     (disc_first1),
    .disc_first2     (disc_first2),
    .disc_epres      (disc_epres),
    .disc_clear      (disc_clear),
    .disc_valid      (disc_valid),
    .disc_bit        (disc_bit),
    .disc_frame_last (disc_frame_last),
    .sync_words      (sync_words),
    .hyp_en          (hyp_en),
    .corr_thresh     (corr_thresh),
    .visit_valid     (visit_valid),
    .visit_ch        (visit_ch),
    .visit_first1    (visit_first1),
    .visit_first2    (visit_first2),
    .visit_epres     (visit_epres),
    .visit_bit       (visit_bit),
    .visit_flag      (visit_flag),
    .visit_hyp       (visit_hyp),
    .frame_last      (frame_last)
  );

  // Follow packets per channel
  // The packet state is looked up from the discriminator's stage-10 registers so that the
  // word arrives beside the stage-12 visit.
  tracker u_tracker (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (scan_en),
    .lookup_valid    (disc_visit),
    .lookup_ch       (disc_ch),
    .visit_valid     (visit_valid),
    .visit_ch        (visit_ch),
    .visit_first1    (visit_first1),
    .visit_first2    (visit_first2),
    .visit_epres     (visit_epres),
    .visit_bit       (visit_bit),
    .visit_flag      (visit_flag),
    .visit_hyp       (visit_hyp),
    .max_bits        (max_bits),
    .room_one        (room_one),
    .room_two        (room_two),
    .event_push      (event_push),
    .event_long      (event_long),
    .event_word      (event_word),
    .event_stamp     (event_stamp),
    .event_lost      (event_lost),
    .pkt_drop        (pkt_drop)
  );

  // Queue records and drive the record port
  packer u_packer (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (scan_en),
    .visit_valid     (visit_valid),
    .visit_ch        (visit_ch),
    .visit_bit       (visit_bit),
    .frame_last      (frame_last),
    .restart         (restart),
    .dec_en          (dec_en),
    .event_push      (event_push),
    .event_long      (event_long),
    .event_word      (event_word),
    .event_stamp     (event_stamp),
    .event_lost      (event_lost),
    .room_one        (room_one),
    .room_two        (room_two),
    .rec_data        (rec_data),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .dec_drop        (dec_drop),
    .frame           (frame)
  );

  // Serve the register ring
  ring_if u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n_sync (ring_rst_n_sync),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata)
  );

  // Hold configuration and status
  cfg_regs #(
    .NUM_HYP (NUM_HYP)
  ) u_cfg (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .dc_en           (dc_en),
    .dec_en          (dec_en),
    .energy_thresh   (energy_thresh),
    .guard           (guard),
    .fb_weight       (fb_weight),
    .cfo_shift       (cfo_shift),
    .corr_thresh     (corr_thresh),
    .hyp_en          (hyp_en),
    .max_bits        (max_bits),
    .chan_mask       (chan_mask),
    .sync_words      (sync_words),
    .adc_link_up     (adc_link_up),
    .adc_overflow    (adc_overflow),
    .restart         (restart),
    .pkt_drop        (pkt_drop),
    .dec_drop        (dec_drop),
    .frame           (frame),
    .valid1          (valid1),
    .valid2          (valid2)
  );

  // Leave the chains open until stitching
  assign scan_out = 8'h00;

endmodule
