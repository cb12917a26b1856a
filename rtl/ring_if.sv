// Register ring node

module ring_if (
  input  logic        ring_clk,
  input  logic        ring_rst_n_sync,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  output logic        reg_req,
  output logic        reg_write,
  output logic [5:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam logic [5:0] LAST_POSITION = 6'd44;

  // Ring side
  logic        in_bit;
  logic        synced;
  logic [5:0]  idle_run;
  logic        in_active;
  logic [5:0]  in_pos;
  logic        start;
  logic        frame_write;
  logic [3:0]  hop;
  logic [3:0]  hop_less;
  logic        claimed;
  logic        issue_point;
  logic        issue;
  logic        issue_fail;
  logic [5:0]  addr_hold;
  logic [31:0] data_hold;
  logic        req_write;
  logic        req_toggle;
  logic        ack_sync;
  logic        acked;
  logic        txn_wait;
  logic        txn_done;
  logic        ring_hold;
  logic        ring_ack;
  logic        ring_clear;
  logic        ring_run;
  logic [6:0]  pipe;
  logic [5:0]  mark;
  logic        out_active;
  logic [5:0]  out_pos;
  logic        out_write;
  logic        out_acting;
  logic        out_claimed;
  logic        out_insert;
  logic        ok_now;
  logic        hop_field;
  logic        data_field;
  logic        status_field;
  logic        hop_bit;
  logic        insert;
  logic        status_ok;
  logic        out_bit;

  // Core side
  logic        req_sync;
  logic        ack_toggle;
  logic        core_hold;
  logic        core_ack;
  logic        core_clear;
  logic        core_run;
  logic        trigger;
  logic        reply;
  logic [31:0] rdata_hold;

  // Register the ring input at once
  always_ff @(posedge ring_clk) begin
    in_bit <= ring_in;
  end

  // Wait for 45 idle bits after a ring reset
  // No frame has more than 44 zeros in a row, so the next 1 is a start bit.
  always_ff @(posedge ring_clk or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync) begin
      synced <= 1'b0;
      idle_run <= '0;
    end else if (!synced) begin
      if (in_bit) begin
        idle_run <= '0;
      end else if (idle_run == LAST_POSITION) begin
        synced <= 1'b1;
      end else begin
        idle_run <= idle_run + 6'd1;
      end
    end
  end

  // Track the position of the input bit
  assign start = synced & ~in_active & in_bit;

  always_ff @(posedge ring_clk or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync) begin
      in_active <= 1'b0;
    end else if (start) begin
      in_active <= 1'b1;
    end else if (in_pos == LAST_POSITION) begin
      in_active <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      in_pos <= 6'd1;
    end else begin
      in_pos <= in_pos + 6'd1;
    end
  end

  // Capture the header
  always_ff @(posedge ring_clk) begin
    if (in_active && in_pos == 6'd1) begin
      frame_write <= in_bit;
    end
    if (in_active && in_pos >= 6'd2 && in_pos <= 6'd5) begin
      hop <= {hop[2:0], in_bit};
    end
  end

  // Claim a frame addressed here while no request is open
  always_ff @(posedge ring_clk) begin
    if (in_active && in_pos == 6'd5) begin
      claimed <= ({hop[2:0], in_bit} == 4'd0) & ~txn_wait;
    end
  end

  // Request the access once the address, or the write data, is complete
  // A claimed frame is refused here when the link is down.
  assign issue_point = in_active & claimed & (frame_write ? (in_pos == 6'd43) : (in_pos == 6'd11));
  assign issue = issue_point & ring_run;
  assign issue_fail = issue_point & ~ring_run;

  always_ff @(posedge ring_clk) begin
    if (in_active && claimed && in_pos >= 6'd6 && in_pos <= 6'd11) begin
      addr_hold <= {addr_hold[4:0], in_bit};
    end
    if (issue) begin
      req_write <= frame_write;
    end
  end

  // Toggle the request
  // The toggle has no reset, so a ring reset never changes it while the core side runs.
  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      req_toggle <= 1'b0;
    end else if (issue) begin
      req_toggle <= ~req_toggle;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n_sync),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // Wait for the acknowledge
  // A link that drops abandons the request in the cycle before the toggles are cleared, so
  // cleared toggles are never taken as an acknowledge.
  assign acked = txn_wait & (ack_sync == req_toggle);

  always_ff @(posedge ring_clk or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync) begin
      txn_wait <= 1'b0;
      txn_done <= 1'b0;
    end else if (issue) begin
      txn_wait <= 1'b1;
      txn_done <= 1'b0;
    end else begin
      txn_wait <= txn_wait & ~acked & ring_run;
      txn_done <= txn_done | acked;
    end
  end

  // Shift write data in, take read data, shift read data out
  always_ff @(posedge ring_clk) begin
    if (acked) begin
      data_hold <= rdata_hold;
    end else if (in_active && claimed && frame_write && in_pos >= 6'd12 && in_pos <= 6'd43) begin
      data_hold <= {data_hold[30:0], in_bit};
    end else if (insert) begin
      data_hold <= {data_hold[30:0], 1'b0};
    end
  end

  link_reset u_ring_link (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n_sync),
    .other_hold (core_hold),
    .other_ack  (core_ack),
    .hold       (ring_hold),
    .ack        (ring_ack),
    .clear      (ring_clear),
    .run        (ring_run)
  );

  // Delay the bits and mark frame starts
  always_ff @(posedge ring_clk) begin
    pipe <= {pipe[5:0], in_bit};
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync) begin
      mark <= '0;
    end else begin
      mark <= {mark[4:0], start};
    end
  end

  // Follow the output frame and keep what it needs after the next frame's header
  always_ff @(posedge ring_clk or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync) begin
      out_active <= 1'b0;
    end else if (mark[5]) begin
      out_active <= 1'b1;
    end else if (out_pos == LAST_POSITION) begin
      out_active <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (mark[5]) begin
      out_pos <= '0;
      out_write <= frame_write;
      out_acting <= hop == 4'd0;
    end else begin
      out_pos <= out_pos + 6'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (mark[5]) begin
      out_claimed <= claimed;
    end else if (issue_fail) begin
      out_claimed <= 1'b0;
    end
  end

  // Decide a read at its first data bit, a write at its status bit
  assign ok_now = out_claimed & txn_done;

  always_ff @(posedge ring_clk) begin
    if (out_pos == 6'd12) begin
      out_insert <= ~out_write & ok_now;
    end
  end

  // Replace the hop count, the read data and the status
  assign hop_less = hop - 4'd1;
  assign hop_field = out_active & (out_pos >= 6'd2) & (out_pos <= 6'd5);
  assign data_field = out_active & (out_pos >= 6'd12) & (out_pos <= 6'd43);
  assign status_field = out_active & out_acting & (out_pos == LAST_POSITION);
  assign insert = data_field & ~out_write & ((out_pos == 6'd12) ? ok_now : out_insert);
  assign status_ok = out_write ? ok_now : out_insert;

  always_comb begin
    case (out_pos[1:0])
      2'b10: hop_bit = hop_less[3];
      2'b11: hop_bit = hop_less[2];
      2'b00: hop_bit = hop_less[1];
      default: hop_bit = hop_less[0];
    endcase
  end

  always_comb begin
    if (hop_field) begin
      out_bit = hop_bit;
    end else if (insert) begin
      out_bit = data_hold[31];
    end else if (status_field) begin
      out_bit = ~status_ok;
    end else begin
      out_bit = pipe[6];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync) begin
      ring_out <= 1'b0;
    end else begin
      ring_out <= synced & out_bit;
    end
  end

  // Synchronize the request toggle to the core
  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .d     (req_toggle),
    .q     (req_sync)
  );

  link_reset u_core_link (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .other_hold (ring_hold),
    .other_ack  (ring_ack),
    .hold       (core_hold),
    .ack        (core_ack),
    .clear      (core_clear),
    .run        (core_run)
  );

  // Take the held request, access the register, then answer
  assign trigger = (req_sync ^ ack_toggle) & core_run & ~reg_req & ~reply;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      reg_req <= 1'b0;
      reply <= 1'b0;
    end else begin
      reg_req <= trigger;
      reply <= reg_req;
    end
  end

  always_ff @(posedge core_clk) begin
    if (trigger) begin
      reg_write <= req_write;
      reg_addr <= addr_hold;
      reg_wdata <= data_hold;
    end
    if (reply) begin
      rdata_hold <= reg_rdata;
    end
  end

  // Toggle the acknowledge
  // Like the request, it has no reset and is cleared only through the link handshake.
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      ack_toggle <= 1'b0;
    end else if (reply && core_run) begin
      ack_toggle <= ~ack_toggle;
    end
  end

endmodule
