// Discriminator and correlator testbench

`timescale 1ns / 1ps

module disc_corr_tb #(
  parameter int NUM_HYP = 4
);

  localparam int MAX_FRAMES = 1000;
  localparam int MAX_VISITS = 80000;

  // Cycles from a bin on the input to each checked register
  localparam int LAG_DELAY = 5;
  localparam int DISC_DELAY = 10;
  localparam int WINDOW_DELAY = 11;
  localparam int VISIT_DELAY = 13;

  logic                   core_clk;
  logic                   core_rst_n_sync;
  logic                   restart;
  logic                   bin_valid;
  logic [6:0]             bin_pos;
  logic [15:0]            bin_i;
  logic [15:0]            bin_q;
  logic [30:0]            energy_thresh;
  logic [7:0]             guard;
  logic [3:0]             fb_weight;
  logic [2:0]             cfo_shift;
  logic [78:0]            chan_mask;
  logic [78:0]            valid1;
  logic [78:0]            valid2;
  logic                   win_read;
  logic [6:0]             win_ch;
  logic                   disc_visit;
  logic [6:0]             disc_ch;
  logic                   disc_first1;
  logic                   disc_first2;
  logic                   disc_epres;
  logic                   disc_clear;
  logic                   disc_valid;
  logic                   disc_bit;
  logic                   disc_frame_last;
  logic [NUM_HYP*64-1:0]  sync_words;
  logic [NUM_HYP-1:0]     hyp_en;
  logic [6:0]             corr_thresh;
  logic                   visit_valid;
  logic [6:0]             visit_ch;
  logic                   visit_first1;
  logic                   visit_first2;
  logic                   visit_epres;
  logic                   visit_bit;
  logic                   visit_flag;
  logic [3:0]             visit_hyp;
  logic                   frame_last;

  disc u_disc (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (1'b0),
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

  corr #(
    .NUM_HYP (NUM_HYP)
  ) u_corr (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (1'b0),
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

  // Clock, 144 MHz
  initial begin
    core_clk = 1'b0;
    forever #3.472 core_clk = ~core_clk;
  end

  // Frames and settings
  int                   frame_count;
  logic                 frame_restart [MAX_FRAMES];
  logic                 frame_reset [MAX_FRAMES];
  logic [30:0]          frame_energy [MAX_FRAMES];
  logic [7:0]           frame_guard [MAX_FRAMES];
  logic [3:0]           frame_weight [MAX_FRAMES];
  logic [2:0]           frame_shift [MAX_FRAMES];
  logic [78:0]          frame_mask [MAX_FRAMES];
  logic [6:0]           frame_thresh [MAX_FRAMES];
  logic [NUM_HYP-1:0]   frame_hyp_en [MAX_FRAMES];
  logic [63:0]          frame_sync [MAX_FRAMES][NUM_HYP];
  logic signed [15:0]   frame_i [MAX_FRAMES][128];
  logic signed [15:0]   frame_q [MAX_FRAMES][128];

  // Expected visits
  int                   visit_count;
  int                   expect_frame [MAX_VISITS];
  int                   expect_pos [MAX_VISITS];
  int                   expect_ch [MAX_VISITS];
  int                   expect_first1 [MAX_VISITS];
  int                   expect_first2 [MAX_VISITS];
  int                   expect_epres [MAX_VISITS];
  int                   expect_clear [MAX_VISITS];
  int                   expect_valid [MAX_VISITS];
  int                   expect_decision [MAX_VISITS];
  int                   expect_flag [MAX_VISITS];
  int                   expect_hyp [MAX_VISITS];
  logic [63:0]          expect_window [MAX_VISITS];
  logic [31:0]          expect_history [MAX_VISITS];
  int                   expect_lag_re [MAX_VISITS];
  int                   expect_lag_im [MAX_VISITS];

  // Visits presented: cycle of the bin, index of the expected visit or -1
  int                   sent_count;
  int                   sent_cycle [MAX_VISITS];
  int                   sent_index [MAX_VISITS];
  logic signed [15:0]   sent_i [MAX_VISITS];
  logic signed [15:0]   sent_q [MAX_VISITS];
  int                   last_count;
  int                   last_cycle [MAX_FRAMES];

  // Check pointers
  int                   lag_next;
  int                   disc_next;
  int                   window_next;
  int                   visit_next;
  int                   last_next;

  int                   cycle;
  int                   errors;
  int                   checked_visits;
  int                   checked_lags;
  int                   checked_flags;
  int                   collisions;
  int                   seed;
  int                   bubble_percent;
  logic                 resetting;
  logic                 restart_sent;

  // Read the frame file
  task automatic read_frames(input string path);
    int     handle;
    int     index;
    int     position;
    int     value_i;
    int     value_q;
    int     items;
    int     words;
    string  line;
    logic [63:0] word;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FATAL cannot open %s", path);
      $finish;
    end
    frame_count = 0;
    words = 0;
    while ($fgets(line, handle)) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if (line[0] == "F") begin
        items = $sscanf(line, "F %d %d %d %h %d %d %d %h %d %h", index,
                        frame_restart[frame_count], frame_reset[frame_count], frame_energy[frame_count],
                        frame_guard[frame_count], frame_weight[frame_count], frame_shift[frame_count],
                        frame_mask[frame_count], frame_thresh[frame_count], frame_hyp_en[frame_count]);
        if (items != 10 || (frame_count > 0 && words != NUM_HYP)) begin
          $display("FATAL bad frame line, or %0d sync words for NUM_HYP %0d: %s", words, NUM_HYP, line);
          $finish;
        end
        words = 0;
        frame_count++;
      end else if (line[0] == "S") begin
        items = $sscanf(line, "S %h", word);
        if (items != 1 || frame_count == 0 || words >= NUM_HYP) begin
          $display("FATAL bad or extra sync word line: %s", line);
          $finish;
        end
        frame_sync[frame_count - 1][words] = word;
        words++;
      end else begin
        items = $sscanf(line, "B %d %d %d", position, value_i, value_q);
        if (items != 3) begin
          $display("FATAL bad bin line: %s", line);
          $finish;
        end
        frame_i[frame_count - 1][position] = 16'(value_i);
        frame_q[frame_count - 1][position] = 16'(value_q);
      end
    end
    $fclose(handle);
    if (frame_count > 0 && words != NUM_HYP) begin
      $display("FATAL the last frame has %0d sync words for NUM_HYP %0d", words, NUM_HYP);
      $finish;
    end
  endtask

  // Read the expected visits
  task automatic read_visits(input string path);
    int     handle;
    int     items;
    string  line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FATAL cannot open %s", path);
      $finish;
    end
    visit_count = 0;
    while ($fgets(line, handle)) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      items = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %h %h %d %d",
                      expect_frame[visit_count], expect_pos[visit_count], expect_ch[visit_count],
                      expect_first1[visit_count], expect_first2[visit_count], expect_epres[visit_count],
                      expect_clear[visit_count], expect_valid[visit_count], expect_decision[visit_count],
                      expect_flag[visit_count], expect_hyp[visit_count], expect_window[visit_count],
                      expect_history[visit_count], expect_lag_re[visit_count], expect_lag_im[visit_count]);
      if (items != 15) begin
        $display("FATAL bad visit line: %s", line);
        $finish;
      end
      visit_count++;
    end
    $fclose(handle);
  endtask

  // Fill the macros with random words, as after power-up
  task automatic scramble_macros();
    for (int address = 0; address < 256; address++) begin
      u_disc.u_prev_bin.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $random(seed);
      u_disc.u_soft_hist.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $random(seed);
      u_corr.u_win_lo.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $random(seed);
      u_corr.u_win_hi.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $random(seed);
    end
  endtask

  function automatic int channel_of(input int position);
    int bin;
    bin = 0;
    for (int b = 0; b < 7; b++) begin
      bin = bin | (((position >> b) & 1) << (6 - b));
    end
    if (bin <= 39) begin
      return bin + 39;
    end
    if (bin >= 89) begin
      return bin - 89;
    end
    return -1;
  endfunction

  task automatic report(input string what, input int index);
    errors++;
    if (errors <= 30) begin
      if (index >= 0) begin
        $display("MISMATCH cycle %0d %s: frame %0d position %0d channel %0d", cycle, what, expect_frame[index],
                 expect_pos[index], expect_ch[index]);
      end else begin
        $display("MISMATCH cycle %0d %s", cycle, what);
      end
    end
  endtask

  // Count cycles
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Never read and write one macro address in one cycle
  always @(negedge core_clk) begin
    if (u_disc.u_prev_bin.rd_en && u_disc.u_prev_bin.wr_en && u_disc.u_prev_bin.rd_addr == u_disc.u_prev_bin.wr_addr) begin
      collisions++;
    end
    if (u_disc.u_soft_hist.rd_en && u_disc.u_soft_hist.wr_en && u_disc.u_soft_hist.rd_addr == u_disc.u_soft_hist.wr_addr) begin
      collisions++;
    end
    if (u_corr.u_win_lo.rd_en && u_corr.u_win_lo.wr_en && u_corr.u_win_lo.rd_addr == u_corr.u_win_lo.wr_addr) begin
      collisions++;
    end
    if (u_corr.u_win_hi.rd_en && u_corr.u_win_hi.wr_en && u_corr.u_win_hi.rd_addr == u_corr.u_win_hi.wr_addr) begin
      collisions++;
    end
  end

  // Check the lag product of every visit that has a real previous bin
  always @(negedge core_clk) begin
    if (!resetting) begin
      if (lag_next < sent_count && sent_cycle[lag_next] + LAG_DELAY == cycle) begin
        if (!u_disc.s5_visit) begin
          report("lag stage lost the visit", sent_index[lag_next]);
        end else if (sent_index[lag_next] >= 0) begin
          if (!expect_first1[sent_index[lag_next]] && !expect_first2[sent_index[lag_next]]) begin
            checked_lags++;
            if (u_disc.s5_lag_re !== 32'(expect_lag_re[sent_index[lag_next]])
                || u_disc.s5_lag_im !== 32'(expect_lag_im[sent_index[lag_next]])) begin
              report($sformatf("lag %0d %0d expected %0d %0d", $signed(u_disc.s5_lag_re), $signed(u_disc.s5_lag_im),
                               expect_lag_re[sent_index[lag_next]], expect_lag_im[sent_index[lag_next]]),
                     sent_index[lag_next]);
            end
          end
        end
        lag_next++;
      end else if (u_disc.s5_visit) begin
        report("unexpected visit at the lag stage", -1);
      end
    end
  end

  // Check the discriminator outputs and the history write
  always @(negedge core_clk) begin
    int index;
    if (!resetting) begin
      if (disc_next < sent_count && sent_cycle[disc_next] + DISC_DELAY == cycle) begin
        index = sent_index[disc_next];
        if (!disc_visit) begin
          report("discriminator lost the visit", index);
        end else if (index >= 0) begin
          if (disc_ch !== 7'(expect_ch[index]) || disc_first1 !== 1'(expect_first1[index])
              || disc_first2 !== 1'(expect_first2[index]) || disc_epres !== 1'(expect_epres[index])
              || disc_clear !== 1'(expect_clear[index]) || disc_valid !== 1'(expect_valid[index])
              || disc_bit !== 1'(expect_decision[index])) begin
            report($sformatf("visit fields ch %0d first %b%b epres %b clear %b valid %b bit %b", disc_ch,
                             disc_first1, disc_first2, disc_epres, disc_clear, disc_valid, disc_bit), index);
          end
          if (u_disc.hist_write !== expect_history[index]) begin
            report($sformatf("history %h expected %h", u_disc.hist_write, expect_history[index]), index);
          end
          if (u_disc.prev_write !== {sent_i[disc_next], sent_q[disc_next]}) begin
            report("previous bin write data", index);
          end
          if (!u_disc.u_prev_bin.wr_en || u_disc.u_prev_bin.wr_addr !== {1'b0, disc_ch}) begin
            report("previous bin write request", index);
          end
        end
        disc_next++;
      end else if (disc_visit) begin
        report("unexpected discriminator visit", -1);
      end
    end
  end

  // Check the window written back
  always @(negedge core_clk) begin
    int index;
    if (!resetting) begin
      if (window_next < sent_count && sent_cycle[window_next] + WINDOW_DELAY == cycle) begin
        index = sent_index[window_next];
        if (!u_corr.write_en) begin
          report("window write lost", index);
        end else if (index >= 0 && u_corr.write_window !== expect_window[index]) begin
          report($sformatf("window %h expected %h", u_corr.write_window, expect_window[index]), index);
        end
        window_next++;
      end else if (u_corr.write_en) begin
        report("unexpected window write", -1);
      end
    end
  end

  // Check the visit outputs and their fixed latency
  always @(negedge core_clk) begin
    int index;
    if (!resetting) begin
      if (visit_next < sent_count && sent_cycle[visit_next] + VISIT_DELAY == cycle) begin
        index = sent_index[visit_next];
        if (!visit_valid) begin
          report("visit output missing", index);
        end else if (index >= 0) begin
          checked_visits++;
          if (visit_flag) begin
            checked_flags++;
          end
          if (visit_ch !== 7'(expect_ch[index]) || visit_first1 !== 1'(expect_first1[index])
              || visit_first2 !== 1'(expect_first2[index]) || visit_epres !== 1'(expect_epres[index])
              || visit_bit !== 1'(expect_decision[index]) || visit_flag !== 1'(expect_flag[index])
              || visit_hyp !== 4'(expect_hyp[index])) begin
            report($sformatf("outputs ch %0d first %b%b epres %b bit %b flag %b hyp %0d, expected flag %0d hyp %0d",
                             visit_ch, visit_first1, visit_first2, visit_epres, visit_bit, visit_flag, visit_hyp,
                             expect_flag[index], expect_hyp[index]), index);
          end
        end
        visit_next++;
      end else if (visit_valid !== 1'b0) begin
        report("unexpected visit output", -1);
      end
      if (last_next < last_count && last_cycle[last_next] + VISIT_DELAY == cycle) begin
        if (frame_last !== 1'b1) begin
          report("frame end missing", -1);
        end
        last_next++;
      end else if (frame_last !== 1'b0) begin
        report("unexpected frame end", -1);
      end
    end
  end

  // Idle cycles between bins
  task automatic idle_cycles();
    while (($random(seed) & 32'h7FFF_FFFF) % 100 < bubble_percent) begin
      @(negedge core_clk);
    end
  endtask

  // Assert the core reset for a few cycles and drop everything in flight
  task automatic pulse_reset();
    resetting = 1'b1;
    core_rst_n_sync = 1'b0;
    bin_valid = 1'b0;
    repeat (3) @(negedge core_clk);
    core_rst_n_sync = 1'b1;
    lag_next = sent_count;
    disc_next = sent_count;
    window_next = sent_count;
    visit_next = sent_count;
    last_next = last_count;
    resetting = 1'b0;
  endtask

  // Present one frame of bins
  task automatic send_frame(input int frame, input int expected_start, output int expected_end);
    int next;
    int cut;
    int channel;
    next = expected_start;
    cut = frame_reset[frame] ? 20 + ($random(seed) & 32'h7FFF_FFFF) % 100 : 128;

    // Let the pipeline drain before a change of settings
    // The model changes settings between frames, and which visit first sees a new
    // value is left free, so the bench changes them only with no visit in flight.
    if (energy_thresh !== frame_energy[frame] || guard !== frame_guard[frame] || fb_weight !== frame_weight[frame]
        || cfo_shift !== frame_shift[frame] || chan_mask !== frame_mask[frame] || corr_thresh !== frame_thresh[frame]
        || hyp_en !== frame_hyp_en[frame]) begin
      repeat (VISIT_DELAY + 1) @(negedge core_clk);
    end
    energy_thresh = frame_energy[frame];
    guard = frame_guard[frame];
    fb_weight = frame_weight[frame];
    cfo_shift = frame_shift[frame];
    chan_mask = frame_mask[frame];
    corr_thresh = frame_thresh[frame];
    hyp_en = frame_hyp_en[frame];
    for (int h = 0; h < NUM_HYP; h++) begin
      sync_words[64 * h +: 64] = frame_sync[frame][h];
    end
    for (int position = 0; position < 128; position++) begin
      idle_cycles();
      if (position == cut) begin
        pulse_reset();
        break;
      end
      bin_valid = 1'b1;
      bin_pos = 7'(position);
      bin_i = frame_i[frame][position];
      bin_q = frame_q[frame][position];
      channel = channel_of(position);
      if (channel >= 0 && chan_mask[channel]) begin
        sent_cycle[sent_count] = cycle;
        sent_i[sent_count] = bin_i;
        sent_q[sent_count] = bin_q;
        if (frame_reset[frame]) begin
          sent_index[sent_count] = -1;
        end else begin
          if (next >= visit_count || expect_frame[next] != frame || expect_pos[next] != position) begin
            $display("FATAL vectors out of step at frame %0d position %0d", frame, position);
            $finish;
          end
          sent_index[sent_count] = next;
          next++;
        end
        sent_count++;
      end
      if (position == 127) begin
        last_cycle[last_count] = cycle;
        last_count++;
        if (frame + 1 < frame_count && frame_restart[frame + 1] && ($random(seed) & 1)) begin
          restart = 1'b1;
          restart_sent = 1'b1;
        end
      end
      @(negedge core_clk);
      bin_valid = 1'b0;
      restart = 1'b0;
    end
    expected_end = next;
  endtask

  initial begin
    string frames_path;
    string visits_path;
    int    expected_next;
    int    restarts;
    int    resets;

    if (!$value$plusargs("frames=%s", frames_path) || !$value$plusargs("visits=%s", visits_path)) begin
      $display("FATAL usage: +frames=PATH +visits=PATH [+seed=N] [+bubbles=PERCENT]");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("bubbles=%d", bubble_percent)) begin
      bubble_percent = 11;
    end
    read_frames(frames_path);
    read_visits(visits_path);
    $display("disc_corr_tb: %0d frames, %0d expected visits, seed %0d, %0d%% bubbles", frame_count, visit_count, seed,
             bubble_percent);

    cycle = 0;
    errors = 0;
    collisions = 0;
    checked_visits = 0;
    checked_lags = 0;
    checked_flags = 0;
    sent_count = 0;
    last_count = 0;
    lag_next = 0;
    disc_next = 0;
    window_next = 0;
    visit_next = 0;
    last_next = 0;
    restarts = 0;
    resets = 0;
    resetting = 1'b1;
    restart_sent = 1'b0;
    core_rst_n_sync = 1'b0;
    restart = 1'b0;
    bin_valid = 1'b0;
    bin_pos = '0;
    bin_i = '0;
    bin_q = '0;
    scramble_macros();
    repeat (4) @(negedge core_clk);
    core_rst_n_sync = 1'b1;
    resetting = 1'b0;

    // Present the frames, the first bin in the first cycle after reset
    expected_next = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame_restart[frame]) begin
        restarts++;
        if (!restart_sent) begin
          idle_cycles();
          restart = 1'b1;
          @(negedge core_clk);
          restart = 1'b0;
        end
      end
      restart_sent = 1'b0;
      if (frame_reset[frame]) begin
        resets++;
      end
      send_frame(frame, expected_next, expected_next);
      if (frame % 50 == 49) begin
        $display("disc_corr_tb: frame %0d, %0d visits checked, %0d mismatches", frame + 1, checked_visits, errors);
      end
    end
    repeat (VISIT_DELAY + 4) @(negedge core_clk);

    // Every expected visit must have come out
    if (expected_next != visit_count) begin
      report($sformatf("%0d of %0d expected visits presented", expected_next, visit_count), -1);
    end
    if (visit_next != sent_count || last_next != last_count) begin
      report("visits still outstanding at the end", -1);
    end
    if (collisions != 0) begin
      report($sformatf("%0d read and write collisions on one address", collisions), -1);
    end
    $display("disc_corr_tb: %0d visits, %0d lag products, %0d flags checked, %0d restarts, %0d resets, %0d cycles",
             checked_visits, checked_lags, checked_flags, restarts, resets, cycle);
    if (errors == 0 && checked_visits > 0) begin
      $display("DISC_CORR PASS");
    end else begin
      $display("DISC_CORR FAIL (%0d mismatches)", errors);
    end
    $finish;
  end

endmodule
