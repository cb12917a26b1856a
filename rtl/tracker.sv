// Packet tracker

module tracker (
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        scan_en,
  input  logic        lookup_valid,
  input  logic [6:0]  lookup_ch,
  input  logic        visit_valid,
  input  logic [6:0]  visit_ch,
  input  logic        visit_first1,
  input  logic        visit_first2,
  input  logic        visit_epres,
  input  logic        visit_bit,
  input  logic        visit_flag,
  input  logic [3:0]  visit_hyp,
  input  logic [11:0] max_bits,
  input  logic        room_one,
  input  logic        room_two,
  output logic        event_push,
  output logic        event_long,
  output logic [31:0] event_word,
  output logic [31:0] event_stamp,
  output logic        event_lost,
  output logic        pkt_drop
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [1:0] DROP = 2'd2;

  localparam logic [2:0] TYPE_START = 3'd1;
  localparam logic [2:0] TYPE_DATA = 3'd2;
  localparam logic [2:0] TYPE_END = 3'd3;

  localparam logic [1:0] REASON_ENERGY = 2'd0;
  localparam logic [1:0] REASON_LENGTH = 2'd1;
  localparam logic [1:0] REASON_TRUNC = 2'd2;
  localparam logic [1:0] REASON_LOST = 2'd3;

  logic [31:0] timestamp;
  logic        read_en;
  logic [7:0]  read_addr;
  logic [31:0] read_data;
  logic        write_en;
  logic [7:0]  write_addr;
  logic [31:0] write_data;

  logic [1:0]  stored_state;
  logic [11:0] stored_count;
  logic [14:0] stored_partial;
  logic        is_active;
  logic        is_drop;
  logic        truncate;
  logic        count_full;
  logic [11:0] count_next;
  logic [14:0] partial_next;
  logic [29:0] partial_shifted;
  logic [14:0] partial_aligned;
  logic        block_done;
  logic        start;
  logic        finish;
  logic        data;
  logic [1:0]  reason;
  logic [3:0]  end_fill;
  logic [14:0] end_bits;
  logic [31:0] end_word;
  logic [31:0] start_word;
  logic [31:0] data_word;

  logic        event_d;
  logic        long_d;
  logic        data_d;
  logic [31:0] word_d;
  logic [1:0]  state_d;
  logic [11:0] count_d;
  logic [14:0] partial_d;

  logic        s13_valid;
  logic [6:0]  s13_ch;
  logic        s13_event;
  logic        s13_long;
  logic        s13_data;
  logic [31:0] s13_word;
  logic [31:0] s13_stamp;
  logic [1:0]  s13_state;
  logic [11:0] s13_count;
  logic [14:0] s13_partial;
  logic        room;
  logic        refuse;
  logic [1:0]  state_final;

  // Count core cycles since reset release
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 32'd1;
    end
  end

  // Register the lookup in stage 10
  // The discriminator's outputs are one cycle ahead of the packet state read, so one flop
  // stage here puts the word out of the macro in the cycle that shows the stage-12 visit.
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      read_en <= 1'b0;
    end else begin
      read_en <= lookup_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_addr <= {1'b0, lookup_ch};
  end

  sram_2p256x32 u_pkt_state (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (read_data),
    .wr_en   (write_en),
    .wr_addr (write_addr),
    .wr_data (write_data)
  );

  // Ignore the stored word on a channel's first visit
  // Count and partial bits of an idle word are never used, so only the state is forced.
  assign stored_state = visit_first1 ? IDLE : read_data[31:30];
  assign stored_count = read_data[29:18];
  assign stored_partial = read_data[17:3];

  // Decode the stored state
  assign is_active = stored_state == ACTIVE;
  assign is_drop = stored_state == DROP;
  assign truncate = visit_first2 & (is_active | is_drop);
  assign count_full = stored_count == max_bits;
  assign count_next = stored_count + 12'd1;
  assign partial_next = {stored_partial[13:0], visit_bit};
  assign block_done = count_next[3:0] == 4'd0;

  // Left-align the partial bits of an end record
  // Shifting by 15 - npartial drops the stale bits above the newest npartial.
  assign partial_shifted = {stored_partial, 15'd0} >> stored_count[3:0];
  assign partial_aligned = partial_shifted[14:0];

  // Choose the event of this visit
  always_comb begin
    start = 1'b0;
    finish = 1'b0;
    data = 1'b0;
    reason = REASON_LOST;
    state_d = stored_state;
    count_d = count_next;
    if (truncate) begin
      finish = 1'b1;
      reason = is_active ? REASON_TRUNC : REASON_LOST;
      state_d = IDLE;
    end else if (is_active) begin
      if (!visit_epres) begin
        finish = 1'b1;
        reason = REASON_ENERGY;
        state_d = IDLE;
      end else if (count_full) begin
        finish = 1'b1;
        reason = REASON_LENGTH;
        state_d = IDLE;
      end else begin
        data = block_done;
      end
    end else if (is_drop) begin
      if (!visit_epres || count_full) begin
        finish = 1'b1;
        state_d = IDLE;
      end
    end else if (visit_flag) begin
      start = 1'b1;
      state_d = ACTIVE;
      count_d = '0;
    end
  end

  // Form the record words
  assign end_fill = (reason == REASON_LOST) ? 4'd0 : stored_count[3:0];
  assign end_bits = (reason == REASON_LOST) ? 15'd0 : partial_aligned;
  assign end_word = {TYPE_END, 1'b0, visit_ch, reason, end_fill, end_bits};
  assign start_word = {TYPE_START, 1'b0, visit_ch, visit_hyp, 17'd0};
  assign data_word = {TYPE_DATA, 1'b0, visit_ch, 5'd0, stored_partial, visit_bit};

  always_comb begin
    if (finish) begin
      word_d = end_word;
    end else if (start) begin
      word_d = start_word;
    end else begin
      word_d = data_word;
    end
  end

  assign event_d = visit_valid & (start | finish | data);
  assign long_d = start;
  assign data_d = data;
  assign partial_d = partial_next;

  // Register the visit's outcome in stage 13
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      s13_event <= 1'b0;
    end else begin
      s13_event <= event_d;
    end
  end

  always_ff @(posedge core_clk) begin
    s13_valid <= visit_valid;
    s13_ch <= visit_ch;
    s13_long <= long_d;
    s13_data <= data_d;
    s13_word <= word_d;
    s13_stamp <= timestamp;
    s13_state <= state_d;
    s13_count <= count_d;
    s13_partial <= partial_d;
  end

  // Check room for the event's words
  assign room = s13_long ? room_two : room_one;
  assign event_push = s13_event & room;
  assign refuse = s13_event & ~room;
  assign event_long = s13_long;
  assign event_word = s13_word;
  assign event_stamp = s13_stamp;
  assign event_lost = refuse;

  // Fall back when refused
  // A refused start leaves the channel idle, a refused data record drops the packet,
  // and a refused end record still ends it.
  always_comb begin
    if (refuse && s13_data) begin
      state_final = DROP;
    end else if (refuse) begin
      state_final = IDLE;
    end else begin
      state_final = s13_state;
    end
  end

  // Count refused starts and data records
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      pkt_drop <= 1'b0;
    end else begin
      pkt_drop <= refuse & (s13_long | s13_data);
    end
  end

  // Write the state back in stage 14
  always_ff @(posedge core_clk) begin
    write_en <= s13_valid;
    write_addr <= {1'b0, s13_ch};
    write_data <= {state_final, s13_count, s13_partial, 3'd0};
  end

endmodule
