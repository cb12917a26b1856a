// Packer unit testbench

`timescale 1ns / 1ps

module packer_tb;

  localparam int CHANNELS = 79;

  logic        core_clk = 1'b0;
  logic        core_rst_n_sync = 1'b0;
  logic        visit_valid = 1'b0;
  logic [6:0]  visit_ch = '0;
  logic        visit_bit = 1'b0;
  logic        frame_last = 1'b0;
  logic        restart = 1'b0;
  logic        dec_en = 1'b1;
  logic        want_event = 1'b0;
  logic        want_long = 1'b0;
  logic [31:0] event_word = '0;
  logic [31:0] event_stamp = '0;
  logic        event_push;
  logic        event_lost;
  logic        event_long_wire;
  logic        room_one;
  logic        room_two;
  logic [31:0] rec_data;
  logic        rec_valid;
  logic        rec_ready = 1'b0;
  logic        dec_drop;
  logic [20:0] frame;

  // Act as the tracker: push when there is room, else report the loss
  assign event_push = want_event & (want_long ? room_two : room_one);
  assign event_lost = want_event & ~(want_long ? room_two : room_one);
  assign event_long_wire = want_long;

  packer dut (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (1'b0),
    .visit_valid     (visit_valid),
    .visit_ch        (visit_ch),
    .visit_bit       (visit_bit),
    .frame_last      (frame_last),
    .restart         (restart),
    .dec_en          (dec_en),
    .event_push      (event_push),
    .event_long      (event_long_wire),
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

  always #3.472 core_clk = ~core_clk;

  // Expected record stream
  logic [31:0] expect_word [$];
  int          expect_cycle [$];
  bit          expect_header [$];

  // Cycle log, processed one cycle late when dec_drop is known
  bit          log_valid;
  bit          log_decision;
  bit          log_push;
  bit          log_long;
  bit          log_lost;
  logic [31:0] log_word;
  logic [31:0] log_stamp;
  logic [31:0] log_decision_words [4];

  bit          loss_pending = 1'b0;
  int          errors = 0;
  int          cycle = 0;
  int          consumed = 0;
  int          decisions_seen = 0;
  int          decisions_dropped = 0;
  int          refusals = 0;
  int          losses_flagged = 0;
  int          ready_run = 0;
  int          frames_done = 0;

  // Frame generator state
  int          position = 0;
  bit          in_frame = 1'b0;
  int          frame_gap = 0;
  int          tail_left = 0;
  logic [CHANNELS-1:0] frame_bits;
  int          frame_count;
  logic [CHANNELS-1:0] mask;
  logic [31:0] pending_decision [4];
  bit          last_history [2];
  bit          enable_history;
  int          last_frame_cycle = -10;
  bit          recent_burst;
  int          burst_words [8];

  logic        prev_valid;
  logic        prev_ready;
  logic [31:0] prev_data;

  function automatic int bitrev7(input int p);
    int r;
    r = 0;
    for (int i = 0; i < 7; i++) begin
      r = r | (((p >> i) & 1) << (6 - i));
    end
    return r;
  endfunction

  function automatic int bin_channel(input int bin);
    if (bin <= 39) begin
      return bin + 39;
    end
    if (bin >= 89) begin
      return bin - 89;
    end
    return -1;
  endfunction

  // Step the frame generator by one cycle
  task automatic frame_step(input int bubble_pct, input int restart_pct);
    int ch;
    visit_valid = 1'b0;
    visit_ch = 7'($urandom);
    visit_bit = 1'($urandom);
    frame_last = 1'b0;
    restart = 1'b0;
    if (tail_left > 0) begin
      tail_left--;
      ch = $urandom_range(CHANNELS - 1);
      visit_valid = $urandom_range(1);
      visit_ch = 7'(ch);
      if (tail_left == 0) begin
        frame_gap = 130;
      end
      return;
    end
    if (!in_frame) begin
      if (frame_gap > 0) begin
        frame_gap--;
        return;
      end
      in_frame = 1'b1;
      position = 0;
      frame_bits = '0;
      frame_count = 0;
    end
    if ($urandom_range(99) < bubble_pct) begin
      return;
    end
    if (position > 10 && $urandom_range(9999) < restart_pct) begin
      restart = 1'b1;
      in_frame = 1'b0;
      tail_left = 12;
      return;
    end
    ch = bin_channel(bitrev7(position));
    if (ch >= 0) begin
      visit_ch = 7'(ch);
      visit_valid = mask[ch];
      if (mask[ch]) begin
        frame_bits[ch] = visit_bit;
        frame_count++;
      end
    end
    if (position == 127) begin
      frame_last = 1'b1;
      pending_decision[0] = {3'd4, 1'b0, 7'(frame_count), 21'(frames_done)};
      pending_decision[1] = frame_bits[31:0];
      pending_decision[2] = frame_bits[63:32];
      pending_decision[3] = {17'd0, frame_bits[78:64]};
      frames_done++;
      last_frame_cycle = cycle;
      in_frame = 1'b0;
      frame_gap = $urandom_range(16);
    end
    position++;
  endtask

  // Append a record to the expected stream
  task automatic expect_record(input logic [31:0] words [4], input int count);
    for (int i = 0; i < count; i++) begin
      expect_word.push_back(words[i]);
      expect_cycle.push_back(cycle);
      expect_header.push_back(i == 0);
    end
  endtask

  // Process the previous cycle
  task automatic process_log();
    logic [31:0] words [4];
    if (!log_valid) begin
      return;
    end
    if (log_decision) begin
      if (dec_drop) begin
        decisions_dropped++;
      end else begin
        words = log_decision_words;
        words[0][28] = loss_pending;
        losses_flagged += int'(loss_pending);
        loss_pending = 1'b0;
        expect_record(words, 4);
      end
    end else if (dec_drop) begin
      $display("ERROR cycle %0d: dec_drop with no decision request", cycle);
      errors++;
    end
    if (log_push) begin
      words[0] = log_word;
      words[0][28] = loss_pending;
      words[1] = log_stamp;
      losses_flagged += int'(loss_pending);
      loss_pending = 1'b0;
      expect_record(words, log_long ? 2 : 1);
    end
    if (log_lost || (log_decision && dec_drop)) begin
      loss_pending = 1'b1;
    end
  endtask

  // Check the record port
  task automatic check_port();
    logic [31:0] want;
    if (prev_valid && !prev_ready) begin
      if (!rec_valid || rec_data !== prev_data) begin
        $display("ERROR cycle %0d: record changed while stalled", cycle);
        errors++;
      end
    end
    if (ready_run >= 10 && expect_cycle.size() > 0 && cycle - expect_cycle[0] >= 10 && !rec_valid) begin
      $display("ERROR cycle %0d: bubble with a backlog of %0d words", cycle, expect_word.size());
      errors++;
    end
    if (rec_valid && rec_ready) begin
      if (expect_word.size() == 0) begin
        $display("ERROR cycle %0d: unexpected record %h", cycle, rec_data);
        errors++;
      end else begin
        want = expect_word.pop_front();
        void'(expect_cycle.pop_front());
        if (expect_header.pop_front() && want[31:29] == 3'd4) begin
          decisions_seen++;
        end
        if (rec_data !== want) begin
          $display("ERROR cycle %0d: record %h, expected %h", cycle, rec_data, want);
          errors++;
        end
        consumed++;
      end
    end
    prev_valid = rec_valid;
    prev_ready = rec_ready;
    prev_data = rec_data;
  endtask

  // Check that a refusal has a cause
  task automatic check_refusal();
    int backlog;
    backlog = expect_word.size();
    if (!event_lost) begin
      return;
    end
    refusals++;
    if (backlog < 240 && !recent_burst) begin
      $display("ERROR cycle %0d: refused with a backlog of %0d words", cycle, backlog);
      errors++;
    end
  endtask

  // Watch the record buffer for a read and write of one entry
  always @(posedge core_clk) begin
    if (core_rst_n_sync && dut.buffer_read && dut.buffer_write && dut.buffer_read_addr == dut.buffer_write_addr) begin
      $display("ERROR: record buffer read and write of entry %0d in one cycle", dut.buffer_read_addr);
      errors++;
    end
  end

  // One cycle of traffic
  task automatic step(input int ready_pct, input int event_pct, input int long_pct, input int bubble_pct,
                      input int restart_pct);
    int pushed_recently;
    rec_ready = $urandom_range(99) < ready_pct;
    ready_run = rec_ready ? ready_run + 1 : 0;
    frame_step(bubble_pct, restart_pct);
    want_event = $urandom_range(99) < event_pct;
    want_long = $urandom_range(99) < long_pct;
    event_word = $urandom;
    event_word[31:29] = 3'($urandom_range(3, 1));
    event_word[28] = 1'b0;
    event_stamp = $urandom;
    #0.5;
    pushed_recently = 0;
    for (int i = 0; i < 8; i++) begin
      pushed_recently += burst_words[i];
    end
    recent_burst = pushed_recently >= 3 || (cycle - last_frame_cycle) <= 12;
    check_port();
    process_log();
    check_refusal();
    for (int i = 7; i > 0; i--) begin
      burst_words[i] = burst_words[i - 1];
    end
    burst_words[0] = event_push ? (want_long ? 2 : 1) : 0;
    log_valid = 1'b1;
    log_decision = last_history[1] && enable_history;
    log_decision_words = pending_decision;
    log_push = event_push;
    log_long = want_long;
    log_lost = event_lost;
    log_word = event_word;
    log_stamp = event_stamp;
    enable_history = dec_en;
    last_history[1] = last_history[0];
    last_history[0] = frame_last;
    @(negedge core_clk);
    cycle++;
  endtask

  // Reset mid-traffic and clear the expectations
  task automatic core_reset();
    core_rst_n_sync = 1'b0;
    #1;
    if (rec_valid !== 1'b0) begin
      $display("ERROR: rec_valid %b during reset", rec_valid);
      errors++;
    end
    repeat (3) @(negedge core_clk);
    if (rec_valid !== 1'b0 || room_one !== 1'b1) begin
      $display("ERROR: rec_valid %b room %b after reset", rec_valid, room_one);
      errors++;
    end
    expect_word.delete();
    expect_cycle.delete();
    expect_header.delete();
    log_valid = 1'b0;
    loss_pending = 1'b0;
    in_frame = 1'b0;
    frame_gap = 5;
    tail_left = 0;
    frames_done = 0;
    last_history[0] = 1'b0;
    last_history[1] = 1'b0;
    prev_valid = 1'b0;
    core_rst_n_sync = 1'b1;
  endtask

  task automatic run_phase(input string name, input int cycles, input int ready_pct, input int event_pct,
                           input int long_pct, input int bubble_pct, input int restart_pct);
    $display("packer_tb: %s, %0d cycles", name, cycles);
    repeat (cycles) begin
      step(ready_pct, event_pct, long_pct, bubble_pct, restart_pct);
    end
    $display("packer_tb:   consumed %0d, decisions %0d, dropped %0d, refusals %0d, loss flags %0d, frame %0d",
             consumed, decisions_seen, decisions_dropped, refusals, losses_flagged, frame);
  endtask

  // Run the phases
  initial begin
    mask = '1;
    prev_valid = 1'b0;
    log_valid = 1'b0;
    for (int i = 0; i < 8; i++) begin
      burst_words[i] = 0;
    end
    enable_history = 1'b1;
    last_history[0] = 1'b0;
    last_history[1] = 1'b0;
    $display("packer_tb: reset");
    repeat (3) @(negedge core_clk);
    if (rec_valid !== 1'b0) begin
      $display("ERROR: rec_valid %b in reset", rec_valid);
      errors++;
    end
    core_rst_n_sync = 1'b1;
    run_phase("steady, ready high", 3000, 100, 5, 30, 11, 0);
    mask = {$urandom, $urandom, $urandom};
    run_phase("masked channels, ready random", 3000, 50, 10, 30, 11, 0);
    run_phase("backlog at full rate", 2000, 100, 60, 50, 11, 0);
    run_phase("ready low, buffer overflows", 1500, 0, 30, 40, 11, 0);
    run_phase("drain at full rate", 1000, 100, 0, 0, 11, 0);
    run_phase("ready toggling at the empty boundary", 4000, 50, 20, 20, 11, 0);
    run_phase("bursts of long events", 2000, 90, 95, 90, 11, 0);
    dec_en = 1'b0;
    run_phase("decisions off", 1500, 100, 5, 30, 11, 0);
    dec_en = 1'b1;
    mask = '1;
    run_phase("restarts in mid-frame", 6000, 80, 5, 30, 11, 40);
    run_phase("ready low again", 1200, 0, 40, 40, 11, 0);
    $display("packer_tb: core reset in mid-traffic");
    core_reset();
    if (frame !== 21'd0) begin
      $display("ERROR: frame %0d after reset", frame);
      errors++;
    end
    run_phase("after reset", 3000, 70, 10, 30, 11, 0);
    run_phase("final drain", 600, 100, 0, 0, 11, 0);
    if (expect_word.size() != 0) begin
      $display("ERROR: %0d records never came out", expect_word.size());
      errors++;
    end
    if (frame !== 21'(frames_done)) begin
      $display("ERROR: frame %0d, expected %0d", frame, frames_done);
      errors++;
    end
    if (decisions_dropped == 0 || refusals == 0 || losses_flagged == 0 || decisions_seen < 100) begin
      $display("ERROR: a case was not reached");
      errors++;
    end
    if (errors == 0) begin
      $display("packer_tb: PASS");
    end else begin
      $display("packer_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
