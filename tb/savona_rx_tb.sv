// Top-level testbench of savona_rx

`timescale 1ns/1ps

`include "tb/savona_ring_node.sv"

module savona_rx_tb;

  // Streams, limits and windows
  localparam int CHANNELS = 79;
  localparam int DECISION_STREAM = 79;
  localparam int STREAMS = 80;
  localparam int VARIANTS = 8;
  localparam int ADC_WORDS_MAX = 65536;
  localparam int STIM_MAX = 16384;
  localparam int EXPECT_MAX = 32768;
  // A START's timestamp must fall 12 to 76 core cycles after the cycle in which the bench presented the ADC
  // word carrying sample 127 + p of the flagged frame (p the output position), since the FFT emits position p
  // as that sample arrives, and the crossing and the FFT pipeline add a fixed latency. Across a run the latency
  // may vary by 8 cycles at most, for the crossing's jitter.
  localparam int TS_EARLIEST = 12;
  localparam int TS_LATEST = 76;
  localparam int TS_SPREAD = 8;
  localparam int RING_RETURN = 28;
  localparam int ERRORS_SHOWN = 20;
  localparam int LINK_IDLE = 40;
  localparam real ADC_START = 1.1;
  localparam real RING_START = 2.3;

  // Stimulus commands
  localparam logic [7:0] OP_HEADER = 8'h00;
  localparam logic [7:0] OP_WORDS = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_ADC_RESET = 8'h04;
  localparam logic [7:0] OP_CORE_RESET = 8'h05;
  localparam logic [7:0] OP_RING = 8'h06;
  localparam logic [7:0] OP_RING_WAIT = 8'h07;
  localparam logic [7:0] OP_READY = 8'h08;
  localparam logic [7:0] OP_ZERO_BITS = 8'h09;
  localparam logic [7:0] OP_LOSSY = 8'h0A;
  localparam logic [7:0] OP_SCAN_RESET = 8'h0B;
  localparam logic [7:0] OP_DRAIN = 8'h0C;
  localparam logic [7:0] OP_WATCHDOG = 8'h0D;
  localparam logic [7:0] OP_FIGURES = 8'h0E;
  localparam logic [7:0] OP_END = 8'h0F;
  localparam logic [7:0] OP_TAKE = 8'h10;
  localparam logic [7:0] OP_LOSS_FLAGS = 8'h11;
  localparam logic [7:0] OP_START_SPACING = 8'h12;

  // Ring items
  localparam int RING_FRAME = 0;
  localparam int RING_RESET = 1;
  localparam int RING_IDLE = 2;
  localparam int RING_WAIT_CORE_RESET = 3;

  // Ring check flags
  localparam int FLAG_NO_RETURN = 0;
  localparam int FLAG_LOST = 1;
  localparam int FLAG_HYP_DEPENDENT = 2;
  localparam int FLAG_CORR_DEPENDENT = 3;
  localparam int FLAG_LEARN_ID = 4;
  localparam int FLAG_RECORD_STATUS = 5;
  localparam int FLAG_CONDITIONAL = 6;
  localparam int FLAG_PKT_DROP = 7;
  localparam int FLAG_DEC_DROP = 8;
  localparam int FLAG_STRICT = 9;
  localparam int FLAG_FRAME = 10;
  localparam int FLAG_CORE_PAUSE = 11;
  localparam int FLAG_CORE_RESET = 12;

  // Record port modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_COUNT = 3;

  // Ring item
  typedef struct {
    int          kind;
    logic [44:0] frame;
    logic [44:0] expected;
    logic [44:0] mask;
    logic [31:0] alternate;
    int          flags;
    int          count;
    int          hypothesis;
    int          slot;
    int          reset_bit;
    int          reset_length;
    bit          overlap;
  } ring_item_t;

  // Per-channel packet state of the lossy comparison
  typedef struct {
    bit in_packet;
    int data_seen;
    int data_expected;
    int start_word;
  } packet_state_t;

  // Clocks and ports
  real core_period;
  real adc_period;
  real ring_period;
  logic core_clk = 1'b0;
  bit core_paused = 1'b0;
  logic adc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic adc_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  bit reset_acted = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic [31:0] adc_data = 32'h0;
  logic adc_valid = 1'b0;
  logic [31:0] rec_data;
  logic rec_valid;
  logic rec_ready = 1'b0;
  logic host_out = 1'b0;
  logic host_in;
  logic dut_ring_in;
  logic dut_ring_out;

  // Test files
  string test_name = "";
  string case_folder = "tests/cases";
  logic [31:0] adc_memory [0:ADC_WORDS_MAX-1];
  logic [63:0] stim_memory [0:STIM_MAX-1];
  logic [79:0] expect_memory [0:EXPECT_MAX-1];
  int adc_words = 0;
  int expect_entries = 0;
  int case_num_hyp = 8;
  longint word_cycle [0:ADC_WORDS_MAX-1];

  // Time keeping
  longint timestamp_base = 0;
  longint release_cycle = -10;

  // Result keeping
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;
  int ready_mode = READY_HIGH;
  int word_pointer = 0;
  int num_hyp = 8;

  // Record assembly
  logic [31:0] record_words [0:3];
  int record_length = 0;
  int record_needed = 0;
  longint record_first_cycle = 0;
  longint port_records = 0;
  longint port_words = 0;
  longint last_transfer_cycle = 0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [31:0] previous_data = 32'h0;

  // Exact comparison
  int stream_count [STREAMS];
  int stream_offset [STREAMS];
  int stream_order [0:EXPECT_MAX-1];
  int pointer [VARIANTS][STREAMS];
  logic [VARIANTS-1:0] live_variants = '0;
  int segment = 0;
  int matched_records = 0;

  // Timestamp latency
  longint latency_low = 1 << 30;
  longint latency_high = -(1 << 30);
  int timestamps_checked = 0;

  // Lossy comparison
  bit lossy = 1'b0;
  int loss_frame_first = 0;
  int loss_frame_last = -1;
  int loss_word_first = 0;
  int loss_word_last = -1;
  packet_state_t packet_state [CHANNELS];
  int packets_missing = 0;
  int packets_truncated = 0;
  int ends_missing = 0;
  int decisions_missing = 0;
  int loss_flags = 0;
  bit loss_flag_since_decision = 1'b0;
  int highest_frame = -1;

  // Loss flag check
  bit flag_check = 1'b0;
  int ready_credit = 0;
  int flags_expected = 0;
  int flags_wrong = 0;
  int flag_headers = 0;
  int stream_records [STREAMS];
  int spacing_first = -1;
  int spacing_second = -1;
  longint spacing_cycles = 0;
  longint first_start [int];

  // Channel idle check
  int zero_channel = -1;
  int zero_first = 0;
  int zero_last = -1;
  int zero_segment = 0;
  int zero_frames = 0;

  // Throughput figures
  bit figures_enabled = 1'b0;
  int figures_first = 0;
  int figures_last = 0;
  int figures_segment = 0;
  longint figure_first_cycle = -1;
  longint figure_last_cycle = -1;
  int figure_first_frame = -1;
  int figure_last_frame = -1;
  longint figure_decisions = 0;
  int figure_records = 0;

  // Ring host
  ring_item_t ring_queue [$];
  ring_item_t ring_sent [longint];
  bit ring_busy = 1'b0;
  int ring_outstanding = 0;
  longint ring_last_send = 0;
  bit ring_receiving = 1'b0;
  int ring_received_bits = 0;
  logic [44:0] ring_received = '0;
  longint ring_receive_start = 0;
  logic ring_status [0:15];
  int ring_frames_checked = 0;

  // Design under test
  savona_rx dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .adc_clk    (adc_clk),
    .adc_rst_n  (adc_rst_n),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .rec_data   (rec_data),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (dut_ring_in),
    .ring_out   (dut_ring_out)
  );

  // Ring nodes on both sides of the design
  savona_ring_node #(.NODE(1)) node_before (
    .clk      (ring_clk),
    .ring_in  (host_out),
    .ring_out (dut_ring_in)
  );

  savona_ring_node #(.NODE(2)) node_after (
    .clk      (ring_clk),
    .ring_in  (dut_ring_out),
    .ring_out (host_in)
  );

  // Report one error
  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR at %0.0f ns: %s", $realtime, message);
    end
  endfunction

  // Field access of expected entries
  function automatic int entry_stream(logic [79:0] entry);
    return int'(entry[79:72]);
  endfunction

  function automatic logic [7:0] entry_variants(logic [79:0] entry);
    return entry[71:64];
  endfunction

  function automatic int entry_kind(logic [79:0] entry);
    return int'(entry[63:60]);
  endfunction

  function automatic int entry_segment(logic [79:0] entry);
    return int'(entry[59:56]);
  endfunction

  function automatic int entry_aux(logic [79:0] entry);
    return int'(entry[55:32]);
  endfunction

  // Names for messages
  function automatic string stream_name(int stream);
    if (stream == DECISION_STREAM) begin
      return "decision stream";
    end
    return $sformatf("channel %0d", stream);
  endfunction

  function automatic string record_name(logic [31:0] word);
    case (word[31:29])
      3'd1: return "START";
      3'd2: return "DATA";
      3'd3: return "END";
      3'd4: return "DECISION";
      default: return "raw word";
    endcase
  endfunction

  // Clock generation
  initial begin
    core_period = 6.944;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 6.944;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    // An exact 9/4 ratio holds the crossing in one phase for the whole run, which loss_flag needs so that the
    // events of channel 39 fall in the cycles of DECISION records.
    if (test_name == "workload" || test_name == "loss_flag") begin
      adc_period = core_period * 2.25;
    end else begin
      adc_period = core_period * 15.625 / 6.944;
    end
    ring_period = core_period * 50.0 / 6.944;
    // A paused core clock stays low and resumes on its own grid
    fork
      forever begin
        #(core_period / 2.0);
        if (!core_paused || core_clk) core_clk = ~core_clk;
      end
      begin
        #(ADC_START);
        forever #(adc_period / 2.0) adc_clk = ~adc_clk;
      end
      begin
        #(RING_START);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  // Edges so far, from the time, so that every process counts alike at an edge
  function automatic longint core_cycle();
    return longint'($floor($realtime / core_period + 0.5 + 1.0e-6));
  endfunction

  function automatic longint ring_cycle();
    return longint'($floor(($realtime - RING_START) / ring_period + 0.5 + 1.0e-6));
  endfunction

  // Record port ready
  always @(posedge core_clk) begin
    case (ready_mode)
      READY_HIGH: rec_ready <= 1'b1;
      READY_LOW: rec_ready <= 1'b0;
      READY_RANDOM: rec_ready <= 1'($urandom);
      READY_COUNT: begin
        if (core_rst_n && rec_valid && rec_ready) ready_credit--;
        rec_ready <= ready_credit > 0;
      end
      default: rec_ready <= 1'b1;
    endcase
  end

  // Record port monitor
  always @(posedge core_clk) begin
    if (reset_acted) begin
      check_port();
    end
    previous_valid <= reset_acted && core_rst_n && rec_valid;
    previous_ready <= rec_ready;
    previous_data <= rec_data;
  end

  function automatic void check_port();
    if (!core_rst_n && rec_valid) begin
      fail("rec_valid is high while core_rst_n is asserted");
    end
    if (core_rst_n && core_cycle() == release_cycle + 1 && rec_valid) begin
      fail("rec_valid is high in the first cycle after the core reset");
    end
    if (core_rst_n && previous_valid && !previous_ready && (!rec_valid || rec_data !== previous_data)) begin
      fail($sformatf("rec_valid or rec_data changed before the transfer: held 0x%08h, now valid %0b data 0x%08h",
                     previous_data, rec_valid, rec_data));
    end
    if (core_rst_n && rec_valid && rec_ready) begin
      take_word(rec_data);
    end
  endfunction

  // Ring output while the ring is in reset
  always @(posedge ring_clk) begin
    if (reset_acted && !ring_rst_n && dut_ring_out) begin
      fail("ring_out is high while ring_rst_n is asserted");
    end
  end

  // Assemble one record from the port
  function automatic void take_word(logic [31:0] word);
    port_words++;
    last_transfer_cycle = core_cycle();
    if (record_length == 0) begin
      record_first_cycle = core_cycle();
      case (word[31:29])
        3'd1: record_needed = 2;
        3'd2: record_needed = 1;
        3'd3: record_needed = 1;
        3'd4: record_needed = 4;
        default: begin
          fail($sformatf("record word 0x%08h has no valid type", word));
          return;
        end
      endcase
      if (word[31:29] != 3'd4 && int'(word[27:21]) >= CHANNELS) begin
        fail($sformatf("%s record 0x%08h names channel %0d", record_name(word), word, word[27:21]));
        return;
      end
    end
    record_words[record_length] = word;
    record_length++;
    if (record_length == record_needed) begin
      record_length = 0;
      take_record(record_needed);
    end
  endfunction

  // Route one complete record
  function automatic void take_record(int length);
    int stream;
    int frame;
    logic [31:0] header;
    header = record_words[0];
    port_records++;
    stream = (header[31:29] == 3'd4) ? DECISION_STREAM : int'(header[27:21]);
    frame = int'(header[20:0]);
    if (header[28]) begin
      loss_flags++;
      loss_flag_since_decision = 1'b1;
      if (!lossy && !flag_check) begin
        fail($sformatf("%s record 0x%08h carries the loss flag, but nothing may be lost in this test", record_name(header), header));
      end
    end
    if (flag_check) check_loss_flag(stream);
    if (spacing_first >= 0 && header[31:29] == 3'd1 && !first_start.exists(stream)) begin
      first_start[stream] = longint'(record_words[1]);
    end
    if (stream == DECISION_STREAM) check_decision(frame, header);
    if (lossy) begin
      compare_lossy(stream, length);
    end else begin
      compare_exact(stream, length);
    end
  endfunction

  // Name a record for a loss flag message
  function automatic string record_identity(int stream, logic [31:0] header);
    if (stream == DECISION_STREAM) begin
      return $sformatf("DECISION record 0x%08h of frame %0d (record %0d at the port)", header, header[20:0], port_records);
    end
    return $sformatf("%s record 0x%08h of channel %0d (record %0d of the channel, %0d at the port)", record_name(header),
                     header, stream, stream_records[stream], port_records);
  endfunction

  // Check the loss flag of one record against the model's record
  // The model places the flag by the release 1.2 rule, so a record that differs from it in bit [28] alone is
  // counted once here, as a misplaced flag, and then compared with the flag set as expected.
  function automatic void check_loss_flag(int stream);
    int variant;
    int position;
    logic [31:0] expected;
    stream_records[stream]++;
    variant = 0;
    while (variant < VARIANTS && !live_variants[variant]) variant++;
    position = next_entry(variant, stream, pointer[variant][stream]);
    if (variant == VARIANTS || position >= stream_count[stream]) begin
      return;
    end
    expected = expect_memory[stream_order[stream_offset[stream] + position]][31:0];
    flag_headers++;
    if (expected[28]) flags_expected++;
    if ((expected ^ record_words[0]) == 32'h1000_0000) begin
      flags_wrong++;
      fail($sformatf("LOSS FLAG %s: bit [28] is %0b, expected %0b", record_identity(stream, record_words[0]),
                     record_words[0][28], expected[28]));
      record_words[0][28] = expected[28];
    end else if (expected == record_words[0] && expected[28]) begin
      $display("[%0.0f ns] loss flag on the %s, as expected", $realtime, record_identity(stream, record_words[0]));
    end
  endfunction

  // Check the spacing of the first STARTs of two channels
  function automatic void check_start_spacing();
    longint cycles;
    if (!first_start.exists(spacing_first) || !first_start.exists(spacing_second)) begin
      fail($sformatf("no START of channel %0d or %0d arrived, so their spacing could not be checked", spacing_first,
                     spacing_second));
      return;
    end
    cycles = first_start[spacing_second] - first_start[spacing_first];
    if (cycles != spacing_cycles) begin
      fail($sformatf("the timestamps of the first STARTs of channels %0d and %0d differ by %0d, not %0d", spacing_first,
                     spacing_second, cycles, spacing_cycles));
    end else begin
      $display("[%0.0f ns] the timestamps of the first STARTs of channels %0d and %0d differ by %0d, as expected", $realtime,
               spacing_first, spacing_second, cycles);
    end
  endfunction

  // Decision-record side checks: idle channel, figures
  function automatic void check_decision(int frame, logic [31:0] header);
    if (frame > highest_frame) highest_frame = frame;
    if (zero_channel >= 0 && segment == zero_segment && frame >= zero_first && frame <= zero_last) begin
      zero_frames++;
      if (record_words[1 + zero_channel / 32][zero_channel % 32]) begin
        fail($sformatf("channel %0d decides 1 in frame %0d, where it must be idle", zero_channel, frame));
      end
    end
    if (figures_enabled && segment == figures_segment && frame >= figures_first && frame <= figures_last) begin
      if (figure_first_frame < 0) begin
        figure_first_frame = frame;
        figure_first_cycle = record_first_cycle;
      end
      figure_last_frame = frame;
      figure_last_cycle = record_first_cycle;
      figure_decisions += longint'(header[27:21]);
      figure_records++;
    end
  endfunction

  // Next entry of a stream that belongs to a variant
  function automatic int next_entry(int variant, int stream, int position);
    while (position < stream_count[stream] && !expect_memory[stream_order[stream_offset[stream] + position]][64 + variant]) begin
      position++;
    end
    return position;
  endfunction

  // Timestamp against its window
  function automatic bit timestamp_fits(logic [79:0] entry, logic [31:0] word, bit count_it);
    longint latency;
    latency = longint'(word) - word_cycle[entry_aux(entry)];
    if (latency < TS_EARLIEST || latency > TS_LATEST) begin
      return 1'b0;
    end
    if (count_it) begin
      timestamps_checked++;
      if (latency < latency_low) latency_low = latency;
      if (latency > latency_high) latency_high = latency;
    end
    return 1'b1;
  endfunction

  // One word against one expected entry
  function automatic bit word_fits(logic [79:0] entry, logic [31:0] word, logic [31:0] care);
    if (entry_segment(entry) != segment) begin
      return 1'b0;
    end
    if (entry_kind(entry) == 1) begin
      return timestamp_fits(entry, word, 1'b0);
    end
    return (word & care) == (entry[31:0] & care);
  endfunction

  // Describe an expected entry
  function automatic string entry_text(logic [79:0] entry);
    if (entry_kind(entry) == 1) begin
      return $sformatf("timestamp %0d..%0d", word_cycle[entry_aux(entry)] + TS_EARLIEST, word_cycle[entry_aux(entry)] + TS_LATEST);
    end
    return $sformatf("0x%08h (%s)", entry[31:0], record_name(entry[31:0]));
  endfunction

  // Compare a record with every live variant
  function automatic void compare_exact(int stream, int length);
    logic [VARIANTS-1:0] survivors;
    int advanced [VARIANTS];
    int first_live;
    int position;
    int index;
    bit fits;
    survivors = '0;
    first_live = -1;
    for (int variant = 0; variant < VARIANTS; variant++) begin
      advanced[variant] = 0;
      if (!live_variants[variant]) continue;
      if (first_live < 0) first_live = variant;
      position = pointer[variant][stream];
      fits = 1'b1;
      for (index = 0; index < length; index++) begin
        position = next_entry(variant, stream, position);
        if (position >= stream_count[stream]
            || !word_fits(expect_memory[stream_order[stream_offset[stream] + position]], record_words[index], 32'hFFFF_FFFF)) begin
          fits = 1'b0;
          break;
        end
        position++;
      end
      if (fits) begin
        survivors[variant] = 1'b1;
        advanced[variant] = position;
      end
    end
    if (survivors != '0) begin
      live_variants = survivors;
      for (int variant = 0; variant < VARIANTS; variant++) begin
        if (survivors[variant]) pointer[variant][stream] = advanced[variant];
      end
      matched_records++;
      count_timestamp(first_live, stream, length);
      return;
    end
    report_mismatch(first_live, stream, length);
  endfunction

  // Count the latency of a matched START
  function automatic void count_timestamp(int variant, int stream, int length);
    int position;
    logic [79:0] entry;
    if (length != 2 || record_words[0][31:29] != 3'd1) begin
      return;
    end
    for (int live = 0; live < VARIANTS; live++) begin
      if (live_variants[live]) begin
        position = pointer[live][stream] - 1;
        entry = expect_memory[stream_order[stream_offset[stream] + position]];
        void'(timestamp_fits(entry, record_words[1], 1'b1));
        return;
      end
    end
  endfunction

  // Print the first mismatch of a record and step over it
  function automatic void report_mismatch(int variant, int stream, int length);
    int position;
    int ordinal;
    string expected;
    string got;
    position = pointer[variant][stream];
    ordinal = 0;
    for (int earlier = 0; earlier < position; earlier++) begin
      if (expect_memory[stream_order[stream_offset[stream] + earlier]][64 + variant]) ordinal++;
    end
    expected = "";
    got = "";
    for (int index = 0; index < length; index++) begin
      position = next_entry(variant, stream, position);
      if (position < stream_count[stream]) begin
        expected = {expected, " ", entry_text(expect_memory[stream_order[stream_offset[stream] + position]])};
        position++;
      end else begin
        expected = {expected, " nothing"};
      end
      got = {got, $sformatf(" 0x%08h", record_words[index])};
    end
    fail($sformatf("MISMATCH %s, record word %0d (%s): expected%s, got%s", stream_name(stream), ordinal,
                   record_name(record_words[0]), expected, got));
    for (int live = 0; live < VARIANTS; live++) begin
      if (!live_variants[live]) continue;
      position = pointer[live][stream];
      for (int index = 0; index < length; index++) begin
        position = next_entry(live, stream, position);
        if (position < stream_count[stream]) position++;
      end
      pointer[live][stream] = position;
    end
  endfunction

  // Drop what the current segment still expects at a core reset
  function automatic void close_segment(int allowed);
    int dropped;
    int variant;
    variant = 0;
    while (variant < VARIANTS && !live_variants[variant]) variant++;
    dropped = 0;
    for (int live = 0; live < VARIANTS; live++) begin
      if (!live_variants[live]) continue;
      for (int stream = 0; stream < STREAMS; stream++) begin
        while (1) begin
          pointer[live][stream] = next_entry(live, stream, pointer[live][stream]);
          if (pointer[live][stream] >= stream_count[stream]) break;
          if (entry_segment(expect_memory[stream_order[stream_offset[stream] + pointer[live][stream]]]) != segment) break;
          if (live == variant) dropped++;
          pointer[live][stream]++;
        end
      end
    end
    $display("[%0.0f ns] core reset: %0d record words of segment %0d were still queued and are dropped (at most %0d allowed)",
             $realtime, dropped, segment, allowed);
    if (dropped > allowed) begin
      fail($sformatf("%0d expected record words never left the port before the core reset; at most %0d were queued", dropped, allowed));
    end
    segment++;
    record_length = 0;
    highest_frame = -1;
  endfunction

  // Lossy comparison of one record
  function automatic void compare_lossy(int stream, int length);
    if (stream == DECISION_STREAM) begin
      lossy_decision();
    end else begin
      lossy_channel(stream, length);
    end
  endfunction

  // Decision records may miss whole frames inside the loss window
  function automatic void lossy_decision();
    int position;
    int frame;
    int expected_frame;
    int skipped;
    logic [79:0] entry;
    frame = int'(record_words[0][20:0]);
    position = pointer[0][DECISION_STREAM];
    skipped = 0;
    while (1) begin
      position = next_entry(0, DECISION_STREAM, position);
      if (position >= stream_count[DECISION_STREAM]) begin
        fail($sformatf("decision record of frame %0d was not expected", frame));
        return;
      end
      entry = expect_memory[stream_order[stream_offset[DECISION_STREAM] + position]];
      expected_frame = int'(entry[20:0]);
      if (expected_frame >= frame) break;
      if (expected_frame < loss_frame_first || expected_frame > loss_frame_last) begin
        fail($sformatf("decision record of frame %0d is missing outside the loss window %0d..%0d", expected_frame,
                       loss_frame_first, loss_frame_last));
      end
      decisions_missing++;
      skipped++;
      for (int index = 0; index < 4; index++) begin
        position = next_entry(0, DECISION_STREAM, position) + 1;
      end
    end
    if (expected_frame != frame) begin
      fail($sformatf("decision record of frame %0d arrived out of order (next expected frame %0d)", frame, expected_frame));
      return;
    end
    if (skipped > 0 && !loss_flag_since_decision) begin
      fail($sformatf("decision records of frames %0d..%0d were dropped, but no record up to frame %0d carries the loss flag",
                     frame - skipped, frame - 1, frame));
    end
    loss_flag_since_decision = 1'b0;
    for (int index = 0; index < 4; index++) begin
      position = next_entry(0, DECISION_STREAM, position);
      entry = expect_memory[stream_order[stream_offset[DECISION_STREAM] + position]];
      if (!word_fits(entry, record_words[index], index == 0 ? 32'hEFFF_FFFF : 32'hFFFF_FFFF)) begin
        fail($sformatf("MISMATCH decision stream, frame %0d word %0d: expected %s, got 0x%08h", frame, index,
                       entry_text(entry), record_words[index]));
      end
      position++;
    end
    pointer[0][DECISION_STREAM] = position;
    matched_records++;
  endfunction

  // Position of the next START of a channel, or the end of its list
  function automatic int next_start(int stream, int position);
    position = next_entry(0, stream, position);
    while (position < stream_count[stream] && expect_memory[stream_order[stream_offset[stream] + position]][31:29] != 3'd1) begin
      position = next_entry(0, stream, position + 1);
    end
    return position;
  endfunction

  // DATA words of the packet that starts at an entry
  function automatic int packet_data(int stream, int position);
    int count;
    count = 0;
    position = next_entry(0, stream, position + 1);
    while (position < stream_count[stream] && expect_memory[stream_order[stream_offset[stream] + position]][31:29] != 3'd1
           && expect_memory[stream_order[stream_offset[stream] + position]][31:29] != 3'd3) begin
      if (expect_memory[stream_order[stream_offset[stream] + position]][31:29] == 3'd2) count++;
      position = next_entry(0, stream, position + 1);
    end
    return count;
  endfunction

  // Close an open packet whose END never came
  function automatic void close_packet(int stream);
    if (!packet_state[stream].in_packet) begin
      return;
    end
    if (packet_state[stream].data_seen < packet_state[stream].data_expected) begin
      packets_truncated++;
    end else begin
      ends_missing++;
    end
    packet_state[stream].in_packet = 1'b0;
    pointer[0][stream] = next_start(stream, pointer[0][stream]);
  endfunction

  // A missing packet must lie in the loss window
  function automatic void miss_packet(int stream, int position);
    int word_index;
    word_index = entry_aux(expect_memory[stream_order[stream_offset[stream] + next_entry(0, stream, position + 1)]]);
    if (word_index < loss_word_first || word_index > loss_word_last) begin
      fail($sformatf("packet of %s flagged at ADC word %0d is missing outside the loss window %0d..%0d", stream_name(stream),
                     word_index, loss_word_first, loss_word_last));
    end
    packets_missing++;
  endfunction

  // Channel records may lose whole packets, their tails, or their END
  function automatic void lossy_channel(int stream, int length);
    int position;
    int word_index;
    logic [79:0] entry;
    logic [31:0] header;
    header = record_words[0];
    if (header[31:29] == 3'd1) begin
      close_packet(stream);
      position = next_start(stream, pointer[0][stream]);
      while (position < stream_count[stream]) begin
        entry = expect_memory[stream_order[stream_offset[stream] + next_entry(0, stream, position + 1)]];
        if ((expect_memory[stream_order[stream_offset[stream] + position]][31:0] & 32'hEFFF_FFFF) == (header & 32'hEFFF_FFFF)
            && word_fits(entry, record_words[1], 32'hFFFF_FFFF)) break;
        miss_packet(stream, position);
        position = next_start(stream, position + 1);
      end
      if (position >= stream_count[stream]) begin
        fail($sformatf("MISMATCH %s: START 0x%08h with timestamp %0d matches no expected packet", stream_name(stream), header,
                       record_words[1]));
        return;
      end
      void'(timestamp_fits(entry, record_words[1], 1'b1));
      word_index = entry_aux(entry);
      packet_state[stream].in_packet = 1'b1;
      packet_state[stream].data_seen = 0;
      packet_state[stream].data_expected = packet_data(stream, position);
      packet_state[stream].start_word = word_index;
      pointer[0][stream] = next_entry(0, stream, position + 1) + 1;
      matched_records++;
      return;
    end
    if (!packet_state[stream].in_packet) begin
      fail($sformatf("%s record 0x%08h of %s arrived without its START", record_name(header), header, stream_name(stream)));
      return;
    end
    position = next_entry(0, stream, pointer[0][stream]);
    entry = expect_memory[stream_order[stream_offset[stream] + position]];
    if (header[31:29] == 3'd2) begin
      if (!word_fits(entry, header, 32'hEFFF_FFFF)) begin
        fail($sformatf("MISMATCH %s, DATA %0d of the packet: expected %s, got 0x%08h", stream_name(stream),
                       packet_state[stream].data_seen, entry_text(entry), header));
      end
      packet_state[stream].data_seen++;
      pointer[0][stream] = position + 1;
      matched_records++;
      return;
    end
    if (header[20:19] == 2'd3 && header[18:0] == 19'h0 && packet_state[stream].data_seen < packet_state[stream].data_expected) begin
      if (packet_state[stream].start_word > loss_word_last) begin
        fail($sformatf("%s ends LOST, but its packet started after the loss window", stream_name(stream)));
      end
      packets_truncated++;
    end else if (!word_fits(entry, header, 32'hEFFF_FFFF)) begin
      fail($sformatf("MISMATCH %s, END after %0d DATA: expected %s, got 0x%08h", stream_name(stream),
                     packet_state[stream].data_seen, entry_text(entry), header));
    end
    packet_state[stream].in_packet = 1'b0;
    pointer[0][stream] = next_start(stream, position);
    matched_records++;
  endfunction

  // End of the lossy phase: open packets and missing tails
  function automatic void finish_lossy();
    int position;
    int frame;
    for (int stream = 0; stream < CHANNELS; stream++) begin
      close_packet(stream);
      position = next_start(stream, pointer[0][stream]);
      while (position < stream_count[stream]) begin
        miss_packet(stream, position);
        position = next_start(stream, position + 1);
      end
      pointer[0][stream] = stream_count[stream];
    end

    // Decision records that never came must lie in the window too
    position = pointer[0][DECISION_STREAM];
    while (1) begin
      position = next_entry(0, DECISION_STREAM, position);
      if (position >= stream_count[DECISION_STREAM]) break;
      frame = int'(expect_memory[stream_order[stream_offset[DECISION_STREAM] + position]][20:0]);
      if (frame < loss_frame_first || frame > loss_frame_last) begin
        fail($sformatf("decision record of frame %0d never arrived, outside the loss window %0d..%0d", frame,
                       loss_frame_first, loss_frame_last));
      end
      decisions_missing++;
      for (int index = 0; index < 4; index++) begin
        position = next_entry(0, DECISION_STREAM, position) + 1;
      end
    end
    pointer[0][DECISION_STREAM] = position;
    $display("[%0.0f ns] losses seen: %0d decision records, %0d packets without START, %0d packets cut short, %0d ENDs; %0d records flagged",
             $realtime, decisions_missing, packets_missing, packets_truncated, ends_missing, loss_flags);
    if (loss_flags > decisions_missing + packets_missing + packets_truncated + ends_missing) begin
      fail($sformatf("%0d records carry the loss flag, but only %0d losses happened", loss_flags,
                     decisions_missing + packets_missing + packets_truncated + ends_missing));
    end
    if (decisions_missing + packets_missing + packets_truncated + ends_missing > 0 && loss_flags == 0) begin
      fail("records were lost, but no record carries the loss flag");
    end
  endfunction

  // Final comparison of the expected streams
  function automatic void finish_exact();
    int best;
    int remaining;
    int position;
    best = -1;
    for (int variant = 0; variant < VARIANTS && best < 0; variant++) begin
      if (!live_variants[variant]) continue;
      remaining = 0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (next_entry(variant, stream, pointer[variant][stream]) < stream_count[stream]) remaining++;
      end
      if (remaining == 0) best = variant;
    end
    if (best >= 0) begin
      $display("[%0.0f ns] every record of the model arrived (variant %0d of the stimulus)", $realtime, best);
      return;
    end
    for (int variant = 0; variant < VARIANTS; variant++) begin
      if (!live_variants[variant]) continue;
      for (int stream = 0; stream < STREAMS; stream++) begin
        position = next_entry(variant, stream, pointer[variant][stream]);
        if (position < stream_count[stream]) begin
          fail($sformatf("MISSING %s: expected %s never arrived", stream_name(stream),
                         entry_text(expect_memory[stream_order[stream_offset[stream] + position]])));
        end
      end
      break;
    end
  endfunction

  // Load the stimulus and the expected records
  task automatic load_case();
    string folder;
    folder = {case_folder, "/", test_name};
    for (int index = 0; index < STIM_MAX; index++) stim_memory[index] = '1;
    for (int index = 0; index < EXPECT_MAX; index++) expect_memory[index] = '1;
    for (int index = 0; index < ADC_WORDS_MAX; index++) begin
      adc_memory[index] = 32'h0;
      word_cycle[index] = 0;
    end
    $readmemh({folder, "/stim.hex"}, stim_memory);
    $readmemh({folder, "/adc.hex"}, adc_memory);
    $readmemh({folder, "/expect.hex"}, expect_memory);
    if (stim_memory[0][63:56] != OP_HEADER) begin
      $display("BENCH FAIL: %s/stim.hex is missing or does not begin with its header", folder);
      $finish;
    end
    adc_words = int'(stim_memory[0][55:32]);
    case_num_hyp = int'(stim_memory[0][31:24]);
    expect_entries = int'(stim_memory[0][23:0]);
    if (expect_entries > EXPECT_MAX || adc_words > ADC_WORDS_MAX
        || (expect_entries > 0 && expect_memory[expect_entries - 1] === '1)
        || (expect_entries < EXPECT_MAX && expect_memory[expect_entries] !== '1)) begin
      $display("BENCH FAIL: %s/expect.hex does not hold the %0d entries that the header states", folder, expect_entries);
      $finish;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_count[stream] = 0;
    end
    for (int index = 0; index < expect_entries; index++) begin
      if (entry_stream(expect_memory[index]) >= STREAMS) begin
        $display("BENCH FAIL: expected entry %0d names stream %0d", index, entry_stream(expect_memory[index]));
        $finish;
      end
      stream_count[entry_stream(expect_memory[index])]++;
      live_variants = live_variants | entry_variants(expect_memory[index]);
    end

    // Sort the entry numbers by stream, keeping their order
    stream_offset[0] = 0;
    for (int stream = 1; stream < STREAMS; stream++) begin
      stream_offset[stream] = stream_offset[stream - 1] + stream_count[stream - 1];
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_count[stream] = 0;
    end
    for (int index = 0; index < expect_entries; index++) begin
      stream_order[stream_offset[entry_stream(expect_memory[index])] + stream_count[entry_stream(expect_memory[index])]] = index;
      stream_count[entry_stream(expect_memory[index])]++;
    end
    if (live_variants == '0) begin
      live_variants = 8'h01;
    end
    for (int variant = 0; variant < VARIANTS; variant++) begin
      for (int stream = 0; stream < STREAMS; stream++) pointer[variant][stream] = 0;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      packet_state[channel] = '{in_packet: 1'b0, data_seen: 0, data_expected: 0, start_word: 0};
    end
    for (int index = 0; index < 16; index++) ring_status[index] = 1'b0;
    $display("[%0.0f ns] test %s: %0d ADC words, %0d record words of the model to compare, variants 0x%02h", $realtime,
             test_name, adc_words, expect_entries, live_variants);
  endtask

  // Step past an edge before driving
  // The simulator resumes a process waiting on an edge ahead of the clocked blocks of that edge, so a drive at the
  // edge itself would be seen by the design in the same edge.
  task automatic adc_edge();
    @(posedge adc_clk);
    #(adc_period / 8.0);
  endtask

  task automatic ring_edge();
    @(posedge ring_clk);
    #(ring_period / 8.0);
  endtask

  // One ADC cycle
  task automatic adc_cycle(logic valid, logic [31:0] data);
    adc_edge();
    adc_valid = valid;
    adc_data = data;
  endtask

  // One word of the stimulus stream
  task automatic adc_word();
    if (word_pointer >= adc_words) begin
      fail("the stimulus asks for more ADC words than adc.hex holds");
      adc_cycle(1'b0, 32'h0);
      return;
    end
    adc_edge();
    adc_valid = 1'b1;
    adc_data = adc_memory[word_pointer];
    word_cycle[word_pointer] = core_cycle() - timestamp_base;
    word_pointer++;
  endtask

  // ADC reset: refused words during it and in the first cycle after it
  task automatic adc_reset(int cycles);
    $display("[%0.0f ns] ADC reset for %0d ADC cycles, words offered throughout", $realtime, cycles);
    adc_cycle(1'b1, $urandom);
    #(adc_period / 4.0);
    adc_rst_n = 1'b0;
    for (int index = 1; index < cycles; index++) adc_cycle(1'b1, $urandom);
    adc_cycle(1'b1, $urandom);
    #(adc_period / 2.0);
    adc_rst_n = 1'b1;
    $display("[%0.0f ns] ADC reset released; the word offered in the first cycle after it must be refused", $realtime);
  endtask

  // Core reset: records dropped, refused words during it and in the first cycle after it
  task automatic core_reset(int cycles, int allowed);
    $display("[%0.0f ns] core reset for %0d ADC cycles, words offered throughout", $realtime, cycles);
    adc_cycle(1'b1, $urandom);
    #(adc_period / 4.0);
    core_rst_n = 1'b0;
    close_segment(allowed);
    for (int index = 1; index < cycles; index++) adc_cycle(1'b1, $urandom);
    adc_cycle(1'b1, $urandom);
    #(adc_period / 2.0);
    core_rst_n = 1'b1;
    timestamp_base = core_cycle();
    release_cycle = core_cycle();
    $display("[%0.0f ns] core reset released; the word offered in the first cycle after it must be refused", $realtime);
  endtask

  // Core reset pulse in scan mode, inside the core cycle a given delay after the last ADC word
  // In scan mode the pin reaches the flops directly, so the pulse clears them without a clock edge. The pin
  // rises within the cycle, and scan_mode stays 1 until the synchronizer has released too.
  task automatic scan_reset(int delay);
    longint target;
    target = word_cycle[word_pointer - 1] + timestamp_base + longint'(delay);
    adc_cycle(1'b0, $urandom);
    if (core_cycle() >= target) begin
      fail($sformatf("the scan-mode reset is due %0d core cycles after the last word, which has passed", delay));
    end
    while (core_cycle() < target) @(posedge core_clk);
    #(core_period / 4.0);
    $display("[%0.0f ns] core reset pulse in scan mode, %0d core cycles after the last ADC word", $realtime, delay);
    scan_mode = 1'b1;
    core_rst_n = 1'b0;
    close_segment(0);
    #(core_period / 8.0);
    core_rst_n = 1'b1;
    previous_valid = 1'b0;

    // Count the timestamp from the pin, two edges ahead of a synchronized release
    timestamp_base = core_cycle() - 2;
    release_cycle = core_cycle();
    repeat (4) @(posedge core_clk);
    #(core_period / 4.0);
    scan_mode = 1'b0;
    $display("[%0.0f ns] scan mode off", $realtime);
  endtask

  // Decode a ring item from four stimulus words
  function automatic ring_item_t ring_item(logic [63:0] first, logic [63:0] second, logic [63:0] third, logic [63:0] fourth);
    ring_item_t item;
    item.kind = int'(first[55:52]);
    item.frame = first[44:0];
    item.count = int'(first[31:0]);
    item.overlap = first[48];
    item.flags = int'(second[63:48]);
    item.expected = second[44:0];
    item.mask = third[44:0];
    item.alternate = fourth[31:0];
    item.hypothesis = int'(fourth[39:32]);
    item.slot = int'(fourth[43:40]);
    item.reset_bit = (fourth[55:48] == 8'hFF) ? -1 : int'(fourth[55:48]);
    item.reset_length = int'(fourth[63:56]);
    return item;
  endfunction

  // Ring reset pulse from the host
  task automatic ring_reset_pulse(int cycles);
    #(ring_period / 4.0);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(ring_period / 2.0);
    ring_rst_n = 1'b1;
  endtask

  // Core reset from the ring host, at a chosen bit of a frame
  task automatic ring_core_reset(int cycles);
    $display("[%0.0f ns] core reset for %0d ring cycles, timed to a ring frame", $realtime, cycles);
    core_rst_n = 1'b0;
    close_segment(0);
    repeat (cycles) @(posedge ring_clk);
    #(ring_period / 2.0);
    core_rst_n = 1'b1;
    timestamp_base = core_cycle();
    release_cycle = core_cycle();
    $display("[%0.0f ns] core reset released", $realtime);
  endtask

  // Stop the core clock for a number of ring cycles
  task automatic core_pause(int cycles);
    $display("[%0.0f ns] core clock stopped for %0d ring cycles", $realtime, cycles);
    core_paused = 1'b1;
    repeat (cycles) @(posedge ring_clk);
    core_paused = 1'b0;
    $display("[%0.0f ns] core clock running again", $realtime);
  endtask

  // Send one frame, noting what must come back
  task automatic ring_send(ring_item_t item);
    for (int position = 0; position < 45; position++) begin
      ring_edge();
      if (position == 0) begin
        ring_sent[ring_cycle()] = item;
        ring_last_send = ring_cycle();
        if (!item.flags[FLAG_NO_RETURN] && !item.flags[FLAG_LOST]) ring_outstanding++;
      end
      host_out = item.frame[44 - position];
      if (position == item.reset_bit && item.flags[FLAG_CORE_PAUSE]) begin
        fork
          core_pause(item.reset_length);
        join_none
      end else if (position == item.reset_bit && item.flags[FLAG_CORE_RESET]) begin
        fork
          ring_core_reset(item.reset_length);
        join_none
      end else if (position == item.reset_bit) begin
        fork
          ring_reset_pulse(item.reset_length);
        join_none
      end
    end
  endtask

  // Ring reset item; with overlap, the next frame's start bit reaches the design at the first edge after release
  task automatic ring_reset_item(ring_item_t item);
    $display("[%0.0f ns] ring reset for %0d ring cycles%s", $realtime, item.count,
             item.overlap ? ", next frame timed to the first edge after release" : "");
    ring_edge();
    host_out = 1'b0;
    if (!item.overlap) begin
      ring_reset_pulse(item.count);
      return;
    end
    fork
      ring_reset_pulse(item.count);
    join_none
    repeat (item.count - 10) ring_edge();
  endtask

  // Ring host
  initial begin : ring_host
    ring_item_t item;
    @(posedge ring_rst_n);
    repeat (48) ring_edge();
    forever begin
      while (ring_queue.size() == 0) begin
        ring_busy = 1'b0;
        ring_edge();
        host_out = 1'b0;
      end
      ring_busy = 1'b1;
      item = ring_queue.pop_front();
      case (item.kind)
        RING_FRAME: ring_send(item);
        RING_RESET: ring_reset_item(item);
        RING_IDLE: begin
          repeat (item.count) begin
            ring_edge();
            host_out = 1'b0;
          end
        end
        RING_WAIT_CORE_RESET: begin
          while (core_rst_n) begin
            ring_edge();
            host_out = 1'b0;
          end
          repeat (item.count) begin
            ring_edge();
            host_out = 1'b0;
          end
        end
        default: fail($sformatf("stim.hex holds the unknown ring item %0d", item.kind));
      endcase
    end
  end

  // Expected data field of a returned frame
  function automatic logic [44:0] ring_expectation(ring_item_t item);
    logic [44:0] expected;
    logic [31:0] data;
    expected = item.expected;
    data = expected[32:1];
    if (item.flags[FLAG_HYP_DEPENDENT] && item.hypothesis >= num_hyp) data = 32'h0;
    if (item.flags[FLAG_CORR_DEPENDENT]) begin
      for (int bit_index = 16; bit_index < 28; bit_index++) begin
        if (bit_index - 16 >= num_hyp) data[bit_index] = 1'b0;
      end
    end
    if (item.flags[FLAG_CONDITIONAL] && ring_status[item.slot]) data = item.alternate;
    if (item.flags[FLAG_PKT_DROP]) data = 32'(packets_missing + packets_truncated);
    if (item.flags[FLAG_DEC_DROP]) data = 32'(decisions_missing);
    if (item.flags[FLAG_FRAME]) data = 32'(highest_frame + 1);
    expected[32:1] = data;
    return expected;
  endfunction

  // Check one returned frame
  function automatic void ring_check(logic [44:0] frame, longint sent);
    ring_item_t item;
    logic [44:0] expected;
    logic [31:0] data;
    if (!ring_sent.exists(sent)) begin
      fail($sformatf("ring frame 0x%012h came back %0d ring cycles after the last frame was sent, not %0d", frame,
                     sent + RING_RETURN - ring_last_send, RING_RETURN));
      return;
    end
    item = ring_sent[sent];
    ring_sent.delete(sent);
    if (item.flags[FLAG_LOST]) begin
      return;
    end
    if (item.flags[FLAG_NO_RETURN]) begin
      fail($sformatf("ring frame 0x%012h came back, but the design had to ignore it", item.frame));
      return;
    end
    ring_outstanding--;
    ring_frames_checked++;
    data = frame[32:1];
    if (item.flags[FLAG_LEARN_ID]) begin
      if (data[31:8] != 24'h535200 || data[7:0] < 8'd4 || data[7:0] > 8'd12) begin
        fail($sformatf("ID reads 0x%08h, not 0x535200NN with NUM_HYP 4..12", data));
      end else begin
        num_hyp = int'(data[7:0]);
        $display("[%0.0f ns] ID reads 0x%08h, NUM_HYP %0d", $realtime, data, num_hyp);
        if (num_hyp != case_num_hyp && expect_entries > 0) begin
          fail($sformatf("the case was generated for NUM_HYP %0d, but the design has %0d; rerun gen_cases.py --num-hyp %0d",
                         case_num_hyp, num_hyp, num_hyp));
        end
      end
      item.expected[32:1] = data;
    end
    if (item.flags[FLAG_RECORD_STATUS]) begin
      ring_status[item.slot] = frame[0];
      $display("[%0.0f ns] ring frame 0x%012h returned status %0b", $realtime, item.frame, frame[0]);
    end
    expected = ring_expectation(item);
    if ((frame & item.mask) != (expected & item.mask)) begin
      fail($sformatf("MISMATCH ring frame 0x%012h (hop %0d, %s 0x%02h): expected return 0x%012h under mask 0x%012h, got 0x%012h",
                     item.frame, item.frame[42:39], item.frame[43] ? "write" : "read", item.frame[38:33], expected, item.mask,
                     frame));
    end
  endfunction

  // Ring receiver
  always @(posedge ring_clk) begin
    if (!ring_receiving && host_in) begin
      ring_receiving = 1'b1;
      ring_received_bits = 0;
      ring_receive_start = ring_cycle();
    end
    if (ring_receiving) begin
      ring_received[44 - ring_received_bits] = host_in;
      ring_received_bits++;
      if (ring_received_bits == 45) begin
        ring_receiving = 1'b0;
        ring_check(ring_received, ring_receive_start - RING_RETURN);
      end
    end
  end

  // Wait for the ring to settle, ADC idle
  task automatic ring_wait(int limit);
    longint start;
    start = ring_cycle();
    while (ring_queue.size() != 0 || ring_busy || ring_outstanding != 0 || ring_cycle() < ring_last_send + 80) begin
      adc_cycle(1'b0, $urandom);
      if (ring_cycle() - start > limit) begin
        fail($sformatf("ring accesses still pending after %0d ring cycles (%0d outstanding)", limit, ring_outstanding));
        ring_outstanding = 0;
        ring_queue.delete();
        break;
      end
    end
  endtask

  // Wait until the record port has been quiet for a while
  task automatic drain(int quiet);
    while (core_cycle() - last_transfer_cycle < quiet || rec_valid) begin
      adc_cycle(1'b0, $urandom);
    end
    if (record_length != 0) begin
      fail($sformatf("the record port stopped inside a record (%0d of %0d words)", record_length, record_needed));
      record_length = 0;
    end
    if (lossy) begin
      finish_lossy();
    end
    $display("[%0.0f ns] record port quiet; %0d records matched so far", $realtime, matched_records);
  endtask

  // Final verdict
  task automatic finish_test();
    real frame_cycles;
    real decisions_per_frame;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (!lossy) begin
      finish_exact();
    end
    if (spacing_first >= 0) begin
      check_start_spacing();
    end
    if (flag_check && flags_expected == 0) begin
      fail("the case expects the loss flag on no record, so the loss flag check did not run");
    end else if (flag_check) begin
      $display("[%0.0f ns] loss flag checked on %0d records, %0d of them flagged by the model, %0d misplaced", $realtime,
               flag_headers, flags_expected, flags_wrong);
    end
    if (zero_channel >= 0 && zero_frames != zero_last - zero_first + 1) begin
      fail($sformatf("channel %0d idle check saw %0d of the decision records of frames %0d..%0d", zero_channel, zero_frames,
                     zero_first, zero_last));
    end else if (zero_channel >= 0) begin
      $display("[%0.0f ns] channel %0d decided 0 in each of frames %0d..%0d", $realtime, zero_channel, zero_first, zero_last);
    end
    if (timestamps_checked > 0) begin
      $display("[%0.0f ns] %0d timestamps, latency %0d..%0d core cycles after the reference word", $realtime, timestamps_checked,
               latency_low, latency_high);
      if (latency_high - latency_low > TS_SPREAD) begin
        fail($sformatf("timestamp latency varies by %0d core cycles, more than %0d", latency_high - latency_low, TS_SPREAD));
      end
    end
    if (figures_enabled) begin
      if (figure_records < 50 || figure_last_frame <= figure_first_frame) begin
        fail($sformatf("throughput measured over %0d decision records, fewer than 50", figure_records));
      end else begin
        frame_cycles = real'(figure_last_cycle - figure_first_cycle) / real'(figure_last_frame - figure_first_frame);
        decisions_per_frame = real'(figure_decisions) / real'(figure_records);
        $display("FIGURE frame_cycles %0.2f", frame_cycles);
        $display("FIGURE decisions_per_frame %0.2f", decisions_per_frame);
        if (frame_cycles > 144.0 || frame_cycles < 143.5) begin
          fail($sformatf("frames take %0.2f core cycles each, not 144", frame_cycles));
        end
        if (decisions_per_frame < 79.0) begin
          fail($sformatf("%0.2f decisions per frame, fewer than 79", decisions_per_frame));
        end
      end
    end
    $display("[%0.0f ns] %0d records (%0d words) taken, %0d matched, %0d ring frames checked, %0d errors", $realtime,
             port_records, port_words, matched_records, ring_frames_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s, first: %s", errors, test_name, first_error);
    end
    $finish;
  endtask

  // Watchdog
  initial begin : watchdog
    longint limit_ns;
    limit_ns = 3_000_000;
    #1;
    for (int index = 0; index < STIM_MAX; index++) begin
      if (stim_memory[index][63:56] == OP_WATCHDOG) limit_ns = longint'(stim_memory[index][31:0]) * 1000;
      if (stim_memory[index] === '1) break;
    end
    #(real'(limit_ns));
    $display("ERROR: the watchdog expired after %0d ns in test %s", limit_ns, test_name);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Sequencer
  initial begin : sequencer
    int program_counter;
    logic [63:0] command;
    ring_item_t item;
    #0;
    if (test_name == "") begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    load_case();

    // Assert every reset with a falling edge, so that flops of any start value see it
    #(core_period / 7.0);
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(core_period / 7.0);
    reset_acted = 1'b1;

    // Release the resets, and let the ADC crossing link before the first word
    repeat (12) @(posedge core_clk);
    #(core_period / 3.0);
    core_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    timestamp_base = core_cycle();
    release_cycle = core_cycle();
    $display("[%0.0f ns] resets released", $realtime);
    for (int index = 0; index < LINK_IDLE; index++) adc_cycle(1'b0, $urandom);

    // Run the stimulus
    program_counter = 1;
    while (!finished) begin
      command = stim_memory[program_counter];
      if (command === '1) begin
        fail("stim.hex ends without END");
        finish_test();
      end
      program_counter++;
      case (command[63:56])
        OP_WORDS: begin
          for (int index = 0; index < int'(command[31:0]); index++) adc_word();
        end
        OP_IDLE: begin
          for (int index = 0; index < int'(command[31:0]); index++) adc_cycle(1'b0, $urandom);
        end
        OP_ADC_RESET: adc_reset(int'(command[31:0]));
        OP_CORE_RESET: core_reset(int'(command[31:0]), int'(command[55:32]));
        OP_SCAN_RESET: scan_reset(int'(command[31:0]));
        OP_RING: begin
          item = ring_item(command, stim_memory[program_counter], stim_memory[program_counter + 1],
                           stim_memory[program_counter + 2]);
          program_counter += 3;
          if (item.flags[FLAG_STRICT] && (ring_busy || ring_queue.size() != 0)) begin
            fail("a timed ring access found the ring host busy");
          end
          ring_queue.push_back(item);
        end
        OP_RING_WAIT: ring_wait(int'(command[31:0]));
        OP_READY: begin
          ready_mode = int'(command[3:0]);
          $display("[%0.0f ns] rec_ready %s", $realtime,
                   ready_mode == READY_HIGH ? "high" : ready_mode == READY_LOW ? "low" : "toggling");
        end
        OP_ZERO_BITS: begin
          zero_channel = int'(command[54:48]);
          zero_first = int'(command[47:24]);
          zero_last = int'(command[23:0]);
          zero_segment = segment;
        end
        OP_LOSSY: begin
          lossy = 1'b1;
          loss_frame_first = int'(command[47:24]);
          loss_frame_last = int'(command[23:0]);
          loss_word_first = int'(stim_memory[program_counter][47:24]);
          loss_word_last = int'(stim_memory[program_counter][23:0]);
          program_counter++;
          live_variants = 8'h01;
        end
        OP_DRAIN: drain(int'(command[31:0]));
        OP_WATCHDOG: begin
        end
        OP_TAKE: begin
          if (ready_mode == READY_COUNT && ready_credit > 0) begin
            fail($sformatf("rec_ready is still waiting for %0d words of the last take", ready_credit));
          end
          ready_credit = int'(command[31:0]);
          ready_mode = READY_COUNT;
          $display("[%0.0f ns] rec_ready high for %0d words", $realtime, ready_credit);
        end
        OP_LOSS_FLAGS: begin
          flag_check = 1'b1;
        end
        OP_START_SPACING: begin
          spacing_first = int'(command[54:48]);
          spacing_second = int'(command[46:40]);
          spacing_cycles = longint'(command[31:0]);
        end
        OP_FIGURES: begin
          figures_enabled = 1'b1;
          figures_first = int'(command[47:24]);
          figures_last = int'(command[23:0]);
          figures_segment = segment;
        end
        OP_END: finish_test();
        default: begin
          fail($sformatf("stim.hex holds the unknown command 0x%016h", command));
          finish_test();
        end
      endcase
    end
  end

endmodule
