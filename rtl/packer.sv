// Record packer

module packer (
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        scan_en,
  input  logic        visit_valid,
  input  logic [6:0]  visit_ch,
  input  logic        visit_bit,
  input  logic        frame_last,
  input  logic        restart,
  input  logic        dec_en,
  input  logic        event_push,
  input  logic        event_long,
  input  logic [31:0] event_word,
  input  logic [31:0] event_stamp,
  input  logic        event_lost,
  output logic        room_one,
  output logic        room_two,
  output logic [31:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic        dec_drop,
  output logic [20:0] frame
);

  localparam int CHANNELS = 79;
  localparam logic [2:0] TYPE_DECISION = 3'd4;

  // Frame decisions
  logic [CHANNELS-1:0] frame_bits;
  logic [CHANNELS-1:0] merged_bits;
  logic [6:0]          frame_visits;
  logic [6:0]          merged_visits;
  logic [3:0]          void_delay;
  logic                void_frame;
  logic                frame_end;
  logic                decision_due;
  logic                decision_request;
  logic [CHANNELS-1:0] decision_bits;
  logic [6:0]          decision_visits;
  logic [20:0]         decision_frame;
  logic                decision_loss;
  logic                decision_fits;
  logic                decision_commit;
  logic                decision_refuse;
  logic [2:0]          decision_left;
  logic [2:0]          decision_ahead;
  logic [31:0]         decision_word;

  // Staging queue
  logic [31:0] stage_word [4];
  logic [1:0]  stage_head;
  logic [2:0]  stage_count;
  logic [1:0]  stage_tail;
  logic [1:0]  stage_tail_next;
  logic [2:0]  stage_added;
  logic        stage_pop;
  logic        loss;
  logic        event_loss;
  logic [31:0] event_first;
  logic [8:0]  free_words;
  logic [8:0]  free_taken;

  // Record buffer
  logic        decision_turn;
  logic        write_now;
  logic [31:0] write_word;
  logic        buffer_write;
  logic [7:0]  buffer_write_addr;
  logic [31:0] buffer_write_data;
  logic [8:0]  buffer_words;
  logic        read_now;
  logic        buffer_read;
  logic [7:0]  buffer_read_addr;
  logic [31:0] buffer_read_data;
  logic        fetch_macro;
  logic        fetch_arrive;

  // Record port
  logic [31:0] ahead_word [4];
  logic [1:0]  ahead_head;
  logic [2:0]  ahead_count;
  logic [1:0]  ahead_tail;
  logic [2:0]  port_words;
  logic        next_ready;
  logic [31:0] next_word;
  logic        take;
  logic        load;
  logic        take_ahead;
  logic        hold_arrival;
  logic        consume;

  // Merge this visit's decision bit
  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      merged_bits[i] = frame_bits[i] | (visit_valid & visit_bit & (visit_ch == 7'(i)));
    end
  end

  assign merged_visits = frame_visits + {6'd0, visit_valid};

  // Void the bits of a frame cut by a restart
  // Bins already in the pipeline keep arriving for 12 cycles after the restart, and the
  // next frame's first bin needs at least 128 samples, so the clear waits 15 cycles.
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      void_delay <= '0;
    end else if (restart) begin
      void_delay <= 4'd15;
    end else if (void_delay != 4'd0) begin
      void_delay <= void_delay - 4'd1;
    end
  end

  assign void_frame = void_delay == 4'd1;
  assign frame_end = frame_last | void_frame;

  // Collect the frame's decisions
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      frame_bits <= '0;
      frame_visits <= '0;
      frame <= '0;
    end else begin
      frame_bits <= frame_end ? '0 : merged_bits;
      frame_visits <= frame_end ? '0 : merged_visits;
      frame <= frame + {20'd0, frame_last};
    end
  end

  // Hold the finished frame's decisions
  always_ff @(posedge core_clk) begin
    if (frame_last) begin
      decision_bits <= merged_bits;
      decision_visits <= merged_visits;
      decision_frame <= frame;
    end
  end

  // Request the decision record once the frame's last bin has left the tracker
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      decision_due <= 1'b0;
      decision_request <= 1'b0;
    end else begin
      decision_due <= frame_last;
      decision_request <= decision_due & dec_en;
    end
  end

  // Reserve room for the decision record ahead of this cycle's event
  // The record waits in its own holding registers, so only the buffer's capacity limits it.
  assign decision_fits = free_words >= 9'd4;
  assign decision_commit = decision_request & decision_fits;
  assign decision_refuse = decision_request & ~decision_fits;

  // Offer room to the tracker
  always_comb begin
    if (decision_commit) begin
      room_one = (free_words >= 9'd5) & (stage_count <= 3'd3);
      room_two = (free_words >= 9'd6) & (stage_count <= 3'd2);
    end else begin
      room_one = (free_words >= 9'd1) & (stage_count <= 3'd3);
      room_two = (free_words >= 9'd2) & (stage_count <= 3'd2);
    end
  end

  // Flag the first record queued after a loss
  // A decision record committed in the same cycle goes first and takes the flag.
  assign event_loss = loss & ~decision_commit;
  assign event_first = {event_word[31:29], event_loss, event_word[27:0]};

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      loss <= 1'b0;
    end else begin
      loss <= (loss & ~decision_commit & ~event_push) | event_lost | decision_refuse;
    end
  end

  always_ff @(posedge core_clk) begin
    if (decision_commit) begin
      decision_loss <= loss;
    end
  end

  // Choose the word for the record buffer
  // Words queued before the decision record leave first, later ones wait behind it.
  assign decision_turn = (decision_left != 3'd0) & (decision_ahead == 3'd0);
  assign stage_pop = (stage_count != 3'd0) & ~decision_turn;
  assign write_now = decision_turn | stage_pop;

  always_comb begin
    case (decision_left)
      3'd4: decision_word = {TYPE_DECISION, decision_loss, decision_visits, decision_frame};
      3'd3: decision_word = decision_bits[31:0];
      3'd2: decision_word = decision_bits[63:32];
      default: decision_word = {17'd0, decision_bits[78:64]};
    endcase
  end

  assign write_word = decision_turn ? decision_word : stage_word[stage_head];

  // Track the decision record's words
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      decision_left <= '0;
      decision_ahead <= '0;
    end else if (decision_commit) begin
      decision_left <= 3'd4;
      decision_ahead <= stage_count - {2'd0, stage_pop};
    end else begin
      decision_left <= decision_left - {2'd0, decision_turn};
      decision_ahead <= decision_ahead - {2'd0, stage_pop & (decision_ahead != 3'd0)};
    end
  end

  // Push the tracker's words into the staging queue
  assign stage_tail = stage_head + stage_count[1:0];
  assign stage_tail_next = stage_tail + 2'd1;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (event_push && stage_tail == 2'(i)) begin
        stage_word[i] <= event_first;
      end else if (event_push && event_long && stage_tail_next == 2'(i)) begin
        stage_word[i] <= event_stamp;
      end
    end
  end

  assign stage_added = event_push ? (event_long ? 3'd2 : 3'd1) : 3'd0;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      stage_head <= '0;
      stage_count <= '0;
    end else begin
      stage_head <= stage_head + {1'b0, stage_pop};
      stage_count <= stage_count + stage_added - {2'd0, stage_pop};
    end
  end

  // Count words that still have a place in the record buffer
  // Free space returns only when a read is issued, so a write never lands on the entry being read.
  assign free_taken = {6'd0, stage_added} + (decision_commit ? 9'd4 : 9'd0);

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      free_words <= 9'd256;
    end else begin
      free_words <= free_words - free_taken + {8'd0, read_now};
    end
  end

  // Register the buffer's write port
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      buffer_write <= 1'b0;
      buffer_write_addr <= '0;
    end else begin
      buffer_write <= write_now;
      buffer_write_addr <= buffer_write_addr + {7'd0, write_now};
    end
  end

  always_ff @(posedge core_clk) begin
    buffer_write_data <= write_word;
  end

  // Read while the buffer holds words and the port has space for them
  // Entries count from the write decision, so the entry read is always older than the one written.
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      buffer_words <= '0;
    end else begin
      buffer_words <= buffer_words + {8'd0, write_now} - {8'd0, read_now};
    end
  end

  assign read_now = (buffer_words != 9'd0) & (port_words <= 3'd4);

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      buffer_read <= 1'b0;
      buffer_read_addr <= '0;
      fetch_macro <= 1'b0;
      fetch_arrive <= 1'b0;
    end else begin
      buffer_read <= read_now;
      buffer_read_addr <= buffer_read_addr + {7'd0, read_now};
      fetch_macro <= buffer_read;
      fetch_arrive <= fetch_macro;
    end
  end

  sram_2p256x32 u_rec_buf (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (buffer_read),
    .rd_addr (buffer_read_addr),
    .rd_data (buffer_read_data),
    .wr_en   (buffer_write),
    .wr_addr (buffer_write_addr),
    .wr_data (buffer_write_data)
  );

  // Prepare the port register's next word before rec_ready arrives
  // rec_ready comes late in the cycle, so it only gates the load of a word chosen from flops.
  assign next_ready = (ahead_count != 3'd0) | fetch_arrive;
  assign next_word = (ahead_count != 3'd0) ? ahead_word[ahead_head] : buffer_read_data;

  // Load the port register from the read-ahead queue, else from the arriving word
  // Reads run three cycles ahead, so the queue holds up to four words while rec_ready is low.
  assign consume = rec_valid & rec_ready;
  assign take = ~rec_valid | rec_ready;
  assign load = take & next_ready;
  assign take_ahead = load & (ahead_count != 3'd0);
  assign hold_arrival = fetch_arrive & ~(load & (ahead_count == 3'd0));
  assign ahead_tail = ahead_head + ahead_count[1:0];

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      rec_valid <= 1'b0;
      ahead_head <= '0;
      ahead_count <= '0;
      port_words <= '0;
    end else begin
      if (take) begin
        rec_valid <= next_ready;
      end
      ahead_head <= ahead_head + {1'b0, take_ahead};
      ahead_count <= ahead_count + {2'd0, hold_arrival} - {2'd0, take_ahead};
      port_words <= port_words + {2'd0, read_now} - {2'd0, consume};
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      rec_data <= next_word;
    end
    for (int i = 0; i < 4; i++) begin
      if (hold_arrival && ahead_tail == 2'(i)) begin
        ahead_word[i] <= buffer_read_data;
      end
    end
  end

  // Count refused decision records
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      dec_drop <= 1'b0;
    end else begin
      dec_drop <= decision_refuse;
    end
  end

endmodule
