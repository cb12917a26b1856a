// Tracker unit testbench

`timescale 1ns / 1ps

module tracker_tb;

  localparam int PERIODS = 60000;
  localparam int CHANNELS = 79;

  localparam int IDLE = 0;
  localparam int ACTIVE = 1;
  localparam int DROP = 2;

  localparam int EV_NONE = 0;
  localparam int EV_START = 1;
  localparam int EV_DATA = 2;
  localparam int EV_END = 3;

  logic        core_clk = 1'b0;
  logic        core_rst_n_sync = 1'b0;
  logic        lookup_valid = 1'b0;
  logic [6:0]  lookup_ch = '0;
  logic        visit_valid = 1'b0;
  logic [6:0]  visit_ch = '0;
  logic        visit_first1 = 1'b0;
  logic        visit_first2 = 1'b0;
  logic        visit_epres = 1'b0;
  logic        visit_bit = 1'b0;
  logic        visit_flag = 1'b0;
  logic [3:0]  visit_hyp = '0;
  logic [11:0] max_bits = 12'd40;
  logic        room_one = 1'b1;
  logic        room_two = 1'b1;
  logic        event_push;
  logic        event_long;
  logic [31:0] event_word;
  logic [31:0] event_stamp;
  logic        event_lost;
  logic        pkt_drop;

  tracker dut (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (1'b0),
    .lookup_valid    (lookup_valid),
    .lookup_ch       (lookup_ch),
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

  always #3.472 core_clk = ~core_clk;

  // Visits by the period of their lookup
  logic        sched_valid [PERIODS + 8];
  logic        sched_unmasked [PERIODS + 8];
  logic [6:0]  sched_ch [PERIODS + 8];
  logic        sched_first1 [PERIODS + 8];
  logic        sched_first2 [PERIODS + 8];
  logic        sched_epres [PERIODS + 8];
  logic        sched_bit [PERIODS + 8];
  logic        sched_flag [PERIODS + 8];
  logic [3:0]  sched_hyp [PERIODS + 8];

  // Reference state per channel
  int model_state [CHANNELS];
  int model_count [CHANNELS];
  int model_partial [CHANNELS];
  bit seen1 [CHANNELS];
  bit seen2 [CHANNELS];
  int last_lookup [CHANNELS];

  int errors = 0;
  int expect_drop = 0;
  int tally [string];
  int period = 0;
  int phase = 0;

  // Expected event of one visit
  int          exp_kind;
  logic [31:0] exp_word;

  task automatic model_visit(input int index, input bit room1, input bit room2);
    int ch;
    int st;
    int cnt;
    int part;
    int next_state;
    int fill;
    logic [14:0] aligned;
    logic [1:0] reason;
    bit room;
    ch = sched_ch[index];
    st = sched_first1[index] ? IDLE : model_state[ch];
    cnt = model_count[ch];
    part = model_partial[ch];
    exp_kind = EV_NONE;
    exp_word = '0;
    next_state = st;
    reason = 2'd0;
    if (sched_first2[index] && st != IDLE) begin
      exp_kind = EV_END;
      reason = (st == ACTIVE) ? 2'd2 : 2'd3;
      next_state = IDLE;
    end else if (st == IDLE) begin
      if (sched_flag[index]) begin
        exp_kind = EV_START;
        next_state = ACTIVE;
        cnt = 0;
        part = 0;
      end
    end else if (st == ACTIVE) begin
      if (!sched_epres[index]) begin
        exp_kind = EV_END;
        reason = 2'd0;
        next_state = IDLE;
      end else if (cnt == int'(max_bits)) begin
        exp_kind = EV_END;
        reason = 2'd1;
        next_state = IDLE;
      end else begin
        if ((cnt + 1) % 16 == 0) begin
          exp_kind = EV_DATA;
          exp_word = {3'd2, 1'b0, ch[6:0], 5'd0, part[14:0], sched_bit[index]};
        end
        part = ((part << 1) | int'(sched_bit[index])) & 32'h7fff;
        cnt = cnt + 1;
      end
    end else begin
      if (!sched_epres[index] || cnt == int'(max_bits)) begin
        exp_kind = EV_END;
        reason = 2'd3;
        next_state = IDLE;
      end else begin
        cnt = cnt + 1;
      end
    end
    if (exp_kind == EV_START) begin
      exp_word = {3'd1, 1'b0, ch[6:0], sched_hyp[index], 17'd0};
    end
    if (exp_kind == EV_END) begin
      fill = (reason == 2'd3) ? 0 : (cnt % 16);
      aligned = '0;
      for (int i = 0; i < fill; i++) begin
        aligned[14 - i] = part[fill - 1 - i];
      end
      exp_word = {3'd3, 1'b0, ch[6:0], reason, fill[3:0], aligned};
    end
    room = (exp_kind == EV_START) ? room2 : room1;
    if (exp_kind != EV_NONE && !room) begin
      if (exp_kind == EV_START) begin
        next_state = IDLE;
      end
      if (exp_kind == EV_DATA) begin
        next_state = DROP;
      end
    end
    model_state[ch] = next_state;
    model_count[ch] = cnt;
    model_partial[ch] = part;
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      EV_START: return "start";
      EV_DATA: return "data";
      EV_END: return "end";
      default: return "none";
    endcase
  endfunction

  // Check stage 13 against the reference
  task automatic check_stage13(input int index);
    bit room1;
    bit room2;
    bit want_push;
    bit want_lost;
    string key;
    string outcome;
    room1 = room_one;
    room2 = room_two;
    if (!sched_unmasked[index]) begin
      if (event_push || event_lost) begin
        $display("ERROR period %0d: event for a masked visit", period);
        errors++;
      end
      return;
    end
    model_visit(index, room1, room2);
    want_push = exp_kind != EV_NONE && ((exp_kind == EV_START) ? room2 : room1);
    want_lost = exp_kind != EV_NONE && !want_push;
    if (event_push !== want_push || event_lost !== want_lost) begin
      $display("ERROR period %0d ch %0d: push %b lost %b, expected %b %b (%s)", period, sched_ch[index],
               event_push, event_lost, want_push, want_lost, kind_name(exp_kind));
      errors++;
    end
    if (exp_kind != EV_NONE) begin
      if (event_word !== exp_word) begin
        $display("ERROR period %0d ch %0d: word %h, expected %h (%s)", period, sched_ch[index], event_word,
                 exp_word, kind_name(exp_kind));
        errors++;
      end
      if (event_long !== (exp_kind == EV_START)) begin
        $display("ERROR period %0d: long %b for %s", period, event_long, kind_name(exp_kind));
        errors++;
      end
      if (exp_kind == EV_START && event_stamp !== 32'(index + 2)) begin
        $display("ERROR period %0d: stamp %0d, expected %0d", period, event_stamp, index + 2);
        errors++;
      end
      outcome = "refused";
      if (want_push) begin
        outcome = "queued";
      end
      key = $sformatf("%s_%s", kind_name(exp_kind), outcome);
      if (exp_kind == EV_END) begin
        key = $sformatf("%s_reason%0d", key, exp_word[20:19]);
      end
      tally[key] = tally.exists(key) ? tally[key] + 1 : 1;
    end
    expect_drop = want_lost && (exp_kind == EV_START || exp_kind == EV_DATA);
  endtask

  // Plan one lookup
  task automatic plan_lookup(input int index, input int active_pct, input int room_pct);
    int ch;
    int tries;
    bit valid;
    sched_valid[index] = 1'b0;
    sched_unmasked[index] = 1'b0;
    if ($urandom_range(99) >= active_pct) begin
      return;
    end
    valid = 1'b0;
    ch = 0;
    for (tries = 0; tries < 8 && !valid; tries++) begin
      ch = $urandom_range(CHANNELS - 1);
      valid = (index - last_lookup[ch]) >= 5;
    end
    if (!valid) begin
      return;
    end
    last_lookup[ch] = index;
    sched_valid[index] = 1'b1;
    sched_ch[index] = 7'(ch);
    sched_unmasked[index] = $urandom_range(99) >= 3;
    if (!sched_unmasked[index]) begin
      return;
    end
    sched_first1[index] = !seen1[ch];
    sched_first2[index] = !seen2[ch];
    seen1[ch] = 1'b1;
    seen2[ch] = 1'b1;
    sched_epres[index] = $urandom_range(99) >= 2;
    sched_bit[index] = (sched_first1[index] || sched_first2[index]) ? 1'b0 : 1'($urandom);
    sched_flag[index] = !sched_first1[index] && !sched_first2[index] && ($urandom_range(99) < 4);
    sched_hyp[index] = 4'($urandom_range(11));
  endtask

  // Drive the lookup, the stage 12 visit and the room
  task automatic drive(input int index, input int room_pct);
    int late;
    lookup_valid = sched_valid[index];
    lookup_ch = sched_ch[index];
    late = index - 2;
    if (late >= 0 && sched_valid[late] && sched_unmasked[late]) begin
      visit_valid = 1'b1;
      visit_ch = sched_ch[late];
      visit_first1 = sched_first1[late];
      visit_first2 = sched_first2[late];
      visit_epres = sched_epres[late];
      visit_bit = sched_bit[late];
      visit_flag = sched_flag[late];
      visit_hyp = sched_hyp[late];
    end else begin
      visit_valid = 1'b0;
      visit_ch = 7'($urandom);
      visit_first1 = 1'($urandom);
      visit_first2 = 1'($urandom);
      visit_epres = 1'($urandom);
      visit_bit = 1'($urandom);
      visit_flag = 1'($urandom);
      visit_hyp = 4'($urandom);
    end
    room_one = $urandom_range(99) < room_pct;
    room_two = room_one && ($urandom_range(99) < room_pct);
  endtask

  // Watch the state macro for a read and write of one entry
  always @(posedge core_clk) begin
    if (core_rst_n_sync && dut.read_en && dut.write_en && dut.read_addr == dut.write_addr) begin
      $display("ERROR: state read and write of entry %0d in one cycle", dut.read_addr);
      errors++;
    end
  end

  // Run the phases
  initial begin
    int active_pct;
    int room_pct;
    int drop_pending;
    for (int i = 0; i < CHANNELS; i++) begin
      last_lookup[i] = -100;
      seen1[i] = 1'b0;
      seen2[i] = 1'b0;
    end
    for (int i = 0; i < PERIODS + 8; i++) begin
      sched_valid[i] = 1'b0;
      sched_unmasked[i] = 1'b0;
    end
    $display("tracker_tb: reset");
    repeat (4) @(negedge core_clk);
    core_rst_n_sync = 1'b1;
    drop_pending = 0;
    for (period = 0; period < PERIODS; period++) begin
      if (period % 10000 == 0) begin
        phase = period / 10000;
        max_bits = (phase % 3 == 0) ? 12'd40 : ((phase % 3 == 1) ? 12'd20 : 12'd2880);
        $display("tracker_tb: phase %0d, max_bits %0d", phase, max_bits);
      end
      active_pct = (period % 10000 < 8) ? 0 : 70;
      room_pct = (phase == 0 || phase == 3) ? 100 : 85;
      if (period % 2500 == 1250) begin
        for (int i = 0; i < CHANNELS; i++) begin
          seen2[i] = 1'b0;
        end
      end
      if (period % 20000 == 15000) begin
        for (int i = 0; i < CHANNELS; i++) begin
          seen1[i] = 1'b0;
        end
      end
      plan_lookup(period, active_pct, room_pct);
      drive(period, room_pct);
      #0.5;
      if (pkt_drop !== 1'(drop_pending)) begin
        $display("ERROR period %0d: pkt_drop %b, expected %0d", period, pkt_drop, drop_pending);
        errors++;
      end
      expect_drop = 0;
      if (period >= 3 && sched_valid[period - 3]) begin
        check_stage13(period - 3);
      end else if (event_push || event_lost) begin
        $display("ERROR period %0d: event with no visit", period);
        errors++;
      end
      drop_pending = expect_drop;
      @(negedge core_clk);
    end
    foreach (tally[key]) begin
      $display("tracker_tb: %-26s %0d", key, tally[key]);
    end
    if (tally.num() < 12) begin
      $display("ERROR: only %0d of 12 event kinds were reached", tally.num());
      errors++;
    end
    if (errors == 0) begin
      $display("tracker_tb: PASS");
    end else begin
      $display("tracker_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
