// Ring node unit testbench with three nodes in series

`timescale 1ns / 1ps

module ring_tb;

  localparam int NODES = 3;
  // Each node delays by 8 bits, and the next input register, or the host's sampling, adds 1
  localparam int DELAY = 9 * NODES;

  localparam int UP = 0;
  localparam int DOWN = 1;
  localparam int EITHER = 2;

  logic             ring_clk = 1'b0;
  logic [NODES-1:0] core_clk = '0;
  real              core_half [NODES];
  logic [NODES-1:0] ring_rst_n = '0;
  logic [NODES-1:0] core_rst_n = '0;
  logic [NODES-1:0] ring_rst_n_sync;
  logic [NODES-1:0] core_rst_n_sync;
  logic [NODES:0]   ring_line;
  logic             host_out = 1'b0;

  assign ring_line[0] = host_out;

  always #25 ring_clk = ~ring_clk;

  for (genvar k = 0; k < NODES; k++) begin : g_node
    logic        reg_req;
    logic        reg_write;
    logic [5:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;
    logic [7:0]  guard;

    int issues = 0;
    int requests = 0;

    // Count ring requests and register accesses, and watch for a request over an open one
    always @(posedge ring_clk) begin
      if (u_ring.issue) begin
        issues <= issues + 1;
        if (u_ring.txn_wait) begin
          $display("ERROR: node %0d issued a request while one was open", k);
          errors++;
        end
      end
    end

    always @(posedge core_clk[k]) begin
      if (core_rst_n_sync[k] && reg_req) begin
        requests <= requests + 1;
      end
    end

    initial begin
      core_half[k] = 3.472;
      forever begin
        #(core_half[k]);
        core_clk[k] = ~core_clk[k];
      end
    end

    reset_sync u_ring_reset (
      .clk       (ring_clk),
      .rst_n_pin (ring_rst_n[k]),
      .scan_mode (1'b0),
      .rst_n     (ring_rst_n_sync[k])
    );

    reset_sync u_core_reset (
      .clk       (core_clk[k]),
      .rst_n_pin (core_rst_n[k]),
      .scan_mode (1'b0),
      .rst_n     (core_rst_n_sync[k])
    );

    ring_if u_ring (
      .ring_clk        (ring_clk),
      .ring_rst_n_sync (ring_rst_n_sync[k]),
      .ring_in         (ring_line[k]),
      .ring_out        (ring_line[k + 1]),
      .core_clk        (core_clk[k]),
      .core_rst_n_sync (core_rst_n_sync[k]),
      .reg_req         (reg_req),
      .reg_write       (reg_write),
      .reg_addr        (reg_addr),
      .reg_wdata       (reg_wdata),
      .reg_rdata       (reg_rdata)
    );

    cfg_regs #(
      .NUM_HYP (4 * (k + 1))
    ) u_cfg (
      .core_clk        (core_clk[k]),
      .core_rst_n_sync (core_rst_n_sync[k]),
      .scan_en         (1'b0),
      .reg_req         (reg_req),
      .reg_write       (reg_write),
      .reg_addr        (reg_addr),
      .reg_wdata       (reg_wdata),
      .reg_rdata       (reg_rdata),
      .dc_en           (),
      .dec_en          (),
      .energy_thresh   (),
      .guard           (guard),
      .fb_weight       (),
      .cfo_shift       (),
      .corr_thresh     (),
      .hyp_en          (),
      .max_bits        (),
      .chan_mask       (),
      .sync_words      (),
      .adc_link_up     (1'b0),
      .adc_overflow    (1'b0),
      .restart         (1'b0),
      .pkt_drop        (1'b0),
      .dec_drop        (1'b0),
      .frame           (21'd0),
      .valid1          (79'd0),
      .valid2          (79'd0)
    );
  end

  // Register model of each node
  logic [31:0] model [NODES][64];
  logic [31:0] writable [64];
  int          node_state [NODES];
  int          errors = 0;
  int          edge_count = 0;
  int          tally [NODES][4];
  int          passed = 0;

  function automatic logic [31:0] hyp_mask(input int hyps);
    logic [31:0] m;
    m = '0;
    for (int h = 0; h < hyps; h++) begin
      m[16 + h] = 1'b1;
    end
    return m;
  endfunction

  task automatic reset_model(input int k);
    int hyps;
    hyps = 4 * (k + 1);
    for (int a = 0; a < 64; a++) begin
      model[k][a] = '0;
    end
    model[k][6'h00] = {16'h5352, 8'h00, 8'(hyps)};
    model[k][6'h01] = 32'h3;
    model[k][6'h03] = 32'h0010_0000;
    model[k][6'h04] = 32'd32;
    model[k][6'h05] = 32'h54;
    model[k][6'h06] = 32'h4;
    model[k][6'h07] = 32'd2880;
    model[k][6'h08] = 32'hFFFF_FFFF;
    model[k][6'h09] = 32'hFFFF_FFFF;
    model[k][6'h0A] = 32'h7FFF;
  endtask

  function automatic logic [31:0] write_mask(input int k, input int a);
    if (a >= 6'h10 && a < 6'h10 + 8 * (k + 1)) begin
      return 32'hFFFF_FFFF;
    end
    if (a == 6'h06) begin
      return hyp_mask(4 * (k + 1)) | 32'h7F;
    end
    return writable[a];
  endfunction

  // Frames as sent, bit k of the frame at index k, with the node states at sending
  logic [44:0]        sent_queue [$];
  int                 sent_edge [$];
  logic [2*NODES-1:0] sent_states [$];
  logic [44:0] tx_queue [$];
  int          tx_gap [$];
  logic [44:0] rx_bits [$];
  int          rx_edge [$];
  bit          checking = 1'b1;
  bit          outcomes [$];
  bit          sending = 1'b0;

  function automatic logic [44:0] make_frame(input bit rw, input int hop, input int addr, input logic [31:0] data,
                                             input bit status);
    logic [44:0] f;
    f[0] = 1'b1;
    f[1] = rw;
    for (int i = 0; i < 4; i++) begin
      f[2 + i] = hop[3 - i];
    end
    for (int i = 0; i < 6; i++) begin
      f[6 + i] = addr[5 - i];
    end
    for (int i = 0; i < 32; i++) begin
      f[12 + i] = data[31 - i];
    end
    f[44] = status;
    return f;
  endfunction

  function automatic int field_hop(input logic [44:0] f);
    return {f[2], f[3], f[4], f[5]};
  endfunction

  function automatic int field_addr(input logic [44:0] f);
    return {f[6], f[7], f[8], f[9], f[10], f[11]};
  endfunction

  function automatic logic [31:0] field_data(input logic [44:0] f);
    logic [31:0] d;
    for (int i = 0; i < 32; i++) begin
      d[31 - i] = f[12 + i];
    end
    return d;
  endfunction

  task automatic send(input bit rw, input int hop, input int addr, input logic [31:0] data, input bit status,
                      input int gap);
    tx_queue.push_back(make_frame(rw, hop, addr, data, status));
    tx_gap.push_back(gap);
  endtask

  // Drive the host's frames on the falling edge
  initial begin
    logic [44:0]        f;
    logic [2*NODES-1:0] states;
    forever begin
      @(negedge ring_clk);
      if (tx_queue.size() == 0) begin
        host_out = 1'b0;
        continue;
      end
      sending = 1'b1;
      repeat (tx_gap.pop_front()) begin
        host_out = 1'b0;
        @(negedge ring_clk);
      end
      f = tx_queue.pop_front();
      for (int k = 0; k < NODES; k++) begin
        states[2 * k +: 2] = 2'(node_state[k]);
      end
      sent_queue.push_back(f);
      sent_edge.push_back(edge_count);
      sent_states.push_back(states);
      for (int i = 0; i < 45; i++) begin
        host_out = f[i];
        if (i < 44) begin
          @(negedge ring_clk);
        end
      end
      sending = 1'b0;
    end
  end

  // Collect returning frames on the falling edge
  always @(negedge ring_clk) begin
    edge_count <= edge_count + 1;
  end

  initial begin
    logic [44:0] f;
    int          first;
    forever begin
      @(negedge ring_clk);
      #1;
      if (ring_line[NODES] === 1'b1) begin
        first = edge_count - 1;
        f[0] = 1'b1;
        for (int i = 1; i < 45; i++) begin
          @(negedge ring_clk);
          #1;
          f[i] = ring_line[NODES];
        end
        rx_bits.push_back(f);
        rx_edge.push_back(first);
      end else if (ring_line[NODES] !== 1'b0) begin
        $display("ERROR: ring output is %b", ring_line[NODES]);
        errors++;
      end
    end
  end

  // Check one returned frame against the model
  task automatic check_frame(input logic [44:0] bits, input int sent, input logic [2*NODES-1:0] states,
                             input logic [44:0] got, input int arrival);
    logic [44:0] want;
    int          hop;
    int          addr;
    bit          rw;
    logic [31:0] data;
    bit          refused;
    int          kind;
    want = bits;
    hop = field_hop(bits);
    addr = field_addr(bits);
    rw = bits[1];
    data = field_data(bits);
    if (arrival != sent + DELAY) begin
      $display("ERROR: frame sent at %0d came back at %0d, not after %0d bits", sent, arrival, DELAY);
      errors++;
    end
    kind = -1;
    for (int k = 0; k < NODES; k++) begin
      if (hop != 0) begin
        hop = (hop + 15) % 16;
        continue;
      end
      hop = 15;
      refused = got[44] === 1'b1;
      if (refused && states[2 * k +: 2] == 2'(UP)) begin
        $display("ERROR: node %0d refused %s 0x%02h while up", k, rw ? "write" : "read", addr);
        errors++;
      end
      if (!refused && states[2 * k +: 2] == 2'(DOWN)) begin
        $display("ERROR: node %0d served %s 0x%02h while its core is down", k, rw ? "write" : "read", addr);
        errors++;
      end
      if (k == 1) begin
        outcomes.push_back(!refused);
      end
      if (refused) begin
        want[44] = 1'b1;
        tally[k][rw ? 3 : 2]++;
        kind = k;
      end else if (rw) begin
        model[k][addr] = (model[k][addr] & ~write_mask(k, addr)) | (data & write_mask(k, addr));
        want[44] = 1'b0;
        tally[k][1]++;
        kind = k;
      end else begin
        want = make_frame(rw, 0, addr, model[k][addr], 1'b0);
        tally[k][0]++;
        kind = k;
      end
    end
    for (int i = 0; i < 4; i++) begin
      want[2 + i] = hop[3 - i];
    end
    if (got !== want) begin
      $display("ERROR: frame sent at %0d: got hop %0d addr 0x%02h data %h status %b, expected hop %0d addr 0x%02h data %h status %b",
               sent, field_hop(got), field_addr(got), field_data(got), got[44], field_hop(want), field_addr(want),
               field_data(want), want[44]);
      errors++;
    end
    if (kind < 0) begin
      passed++;
    end
  endtask

  initial begin
    forever begin
      @(negedge ring_clk);
      #2;
      while (rx_bits.size() > 0) begin
        if (!checking) begin
          void'(rx_bits.pop_front());
          void'(rx_edge.pop_front());
        end else if (sent_queue.size() == 0) begin
          $display("ERROR: frame %h came back unsent", rx_bits.pop_front());
          void'(rx_edge.pop_front());
          errors++;
        end else begin
          check_frame(sent_queue.pop_front(), sent_edge.pop_front(), sent_states.pop_front(), rx_bits.pop_front(),
                      rx_edge.pop_front());
        end
      end
    end
  end

  // Wait until every sent frame has come back
  task automatic drain();
    int waited;
    while (tx_queue.size() > 0 || sending) begin
      @(negedge ring_clk);
    end
    waited = 0;
    while (sent_queue.size() > 0 && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (sent_queue.size() > 0) begin
      $display("ERROR: %0d frames never came back", sent_queue.size());
      errors++;
      sent_queue.delete();
      sent_edge.delete();
      sent_states.delete();
    end
  endtask

  // Read every register of every node
  task automatic read_all(input int gap);
    for (int k = 0; k < NODES; k++) begin
      for (int a = 0; a < 64; a++) begin
        send(1'b0, k, a, $urandom, 1'b0, gap);
      end
    end
    drain();
  endtask

  // Random accesses, back to back or with gaps
  task automatic random_traffic(input int frames, input int max_hop);
    for (int i = 0; i < frames; i++) begin
      send(1'($urandom), $urandom_range(max_hop), $urandom_range(63), $urandom, 1'($urandom),
           ($urandom_range(3) == 0) ? 0 : $urandom_range(12));
    end
    drain();
  endtask

  // Serve reads across a core reset release: refused first, then served
  task automatic reads_across_release();
    int served;
    bit order_broken;
    node_state[1] = EITHER;
    outcomes.delete();
    for (int i = 0; i < 30; i++) begin
      send(1'b0, 1, 6'h00, 32'd0, 1'b0, 0);
    end
    repeat (300) @(negedge ring_clk);
    core_rst_n[1] = 1'b1;
    drain();
    served = 0;
    order_broken = 1'b0;
    foreach (outcomes[i]) begin
      served += int'(outcomes[i]);
      if (i > 0 && outcomes[i - 1] && !outcomes[i]) begin
        order_broken = 1'b1;
      end
    end
    $display("ring_tb:   across the release: %0d of %0d reads served", served, outcomes.size());
    if (served == 0 || served == outcomes.size() || order_broken) begin
      $display("ERROR: reads across the release were not refused first and served after");
      errors++;
    end
    node_state[1] = UP;
  endtask

  // Reset node 1's core after a served access, then access it in reset
  task automatic core_reset_between();
    send(1'b0, 1, 6'h00, 32'd0, 1'b0, 0);
    drain();
    core_rst_n[1] = 1'b0;
    reset_model(1);
    node_state[1] = DOWN;
    random_traffic(60, 3);
    reads_across_release();
  endtask

  // Reset node 1's core while its request waits for the acknowledge
  // The request toggle's phase decides whether the cleared toggles would look like an acknowledge.
  task automatic core_reset_open(input bit phase);
    while (g_node[1].u_ring.req_toggle !== phase) begin
      send(1'b0, 1, 6'h00, 32'd0, 1'b0, 0);
      drain();
    end
    node_state[1] = DOWN;
    send(1'b0, 1, 6'h00, 32'd0, 1'b0, 0);
    wait (g_node[1].u_ring.txn_wait === 1'b1);
    #1;
    core_rst_n[1] = 1'b0;
    reset_model(1);
    drain();
    random_traffic(20, 3);
    reads_across_release();
  endtask

  // Run the phases
  initial begin
    for (int k = 0; k < NODES; k++) begin
      for (int i = 0; i < 4; i++) begin
        tally[k][i] = 0;
      end
    end
    for (int a = 0; a < 64; a++) begin
      writable[a] = '0;
    end
    writable[6'h01] = 32'h3;
    writable[6'h03] = 32'h7FFF_FFFF;
    writable[6'h04] = 32'hFF;
    writable[6'h05] = 32'h7F;
    writable[6'h07] = 32'hFFF;
    writable[6'h08] = 32'hFFFF_FFFF;
    writable[6'h09] = 32'hFFFF_FFFF;
    writable[6'h0A] = 32'h7FFF;
    for (int k = 0; k < NODES; k++) begin
      reset_model(k);
      node_state[k] = UP;
    end

    $display("ring_tb: reset, then 45 idle bits");
    repeat (4) @(negedge ring_clk);
    ring_rst_n = '1;
    core_rst_n = '1;
    repeat (60) @(negedge ring_clk);

    $display("ring_tb: read every register of every node");
    read_all(2);

    $display("ring_tb: write one address on each node, read it back everywhere");
    for (int k = 0; k < NODES; k++) begin
      send(1'b1, k, 6'h04, 32'(8'h40 + k), 1'b0, 1);
      send(1'b1, k, 6'h10, 32'hA5A5_0000 + k, 1'b0, 0);
    end
    for (int k = 0; k < NODES; k++) begin
      send(1'b0, k, 6'h04, $urandom, 1'b0, 0);
      send(1'b0, k, 6'h10, $urandom, 1'b0, 0);
    end
    drain();
    for (int k = 0; k < NODES; k++) begin
      if (k == 0 && g_node[0].guard !== 8'h40) begin
        errors++;
      end
      if (k == 1 && g_node[1].guard !== 8'h41) begin
        errors++;
      end
      if (k == 2 && g_node[2].guard !== 8'h42) begin
        errors++;
      end
    end

    $display("ring_tb: random traffic, hop counts 0 to 5");
    random_traffic(600, 5);

    $display("ring_tb: core reset of node 1 between accesses");
    core_reset_between();
    $display("ring_tb: core reset of node 1 while its request is open, twice for both toggle phases");
    core_reset_open(1'b0);
    core_reset_open(1'b1);
    node_state[1] = UP;
    read_all(0);
    random_traffic(200, 3);

    $display("ring_tb: ring reset of node 1 in mid-frame");
    send(1'b1, 1, 6'h07, 32'd1234, 1'b0, 0);
    drain();
    for (int i = 0; i < 8; i++) begin
      send(1'b1, 1, 6'h12, 32'(100 + i), 1'b0, 0);
    end
    repeat (100) @(negedge ring_clk);
    checking = 1'b0;
    node_state[1] = EITHER;
    ring_rst_n[1] = 1'b0;
    #60;
    if (ring_line[2] !== 1'b0) begin
      $display("ERROR: node 1 drives %b in ring reset", ring_line[2]);
      errors++;
    end
    while (tx_queue.size() > 0 || sending) begin
      @(negedge ring_clk);
    end
    repeat (60) @(negedge ring_clk);
    sent_queue.delete();
    sent_edge.delete();
    sent_states.delete();
    rx_bits.delete();
    rx_edge.delete();
    checking = 1'b1;

    $display("ring_tb: frame arriving as the ring reset ends");
    send(1'b1, 1, 6'h12, 32'd55, 1'b0, 0);
    repeat (8) @(negedge ring_clk);
    ring_rst_n[1] = 1'b1;
    repeat (45) begin
      @(negedge ring_clk);
      #1;
      if (ring_line[2] !== 1'b0) begin
        $display("ERROR: node 1 forwards before 45 idle bits");
        errors++;
      end
    end
    repeat (100) @(negedge ring_clk);
    if (rx_bits.size() != 0) begin
      $display("ERROR: a frame came back through a node out of reset");
      errors++;
    end
    sent_queue.delete();
    sent_edge.delete();
    sent_states.delete();
    node_state[1] = EITHER;
    for (int i = 0; i < 10; i++) begin
      send(1'b0, 1, 6'h00, 32'd0, 1'b0, 0);
    end
    drain();
    node_state[1] = UP;
    $display("ring_tb:   registers kept through the ring reset");
    send(1'b0, 1, 6'h07, 32'd0, 1'b0, 50);
    send(1'b0, 1, 6'h04, 32'd0, 1'b0, 0);
    send(1'b1, 1, 6'h12, 32'hC0DE_0012, 1'b0, 0);
    drain();
    read_all(0);
    random_traffic(200, 3);

    $display("ring_tb: slow core clock on node 2, acknowledge too late");
    core_half[2] = 50.0;
    repeat (20) @(negedge ring_clk);
    node_state[2] = DOWN;
    for (int i = 0; i < 6; i++) begin
      send(1'b0, 2, 6'h00, 32'h1234_5678, 1'b0, 30);
    end
    drain();
    $display("ring_tb:   back to back, with the previous request still open");
    core_half[2] = 300.0;
    repeat (20) @(negedge ring_clk);
    for (int i = 0; i < 6; i++) begin
      send(1'b0, 2, 6'h00, 32'h1234_5678, 1'b0, 0);
    end
    drain();
    repeat (200) @(negedge ring_clk);
    core_half[2] = 3.472;
    repeat (20) @(negedge ring_clk);
    node_state[2] = UP;
    read_all(1);

    if (g_node[0].requests != g_node[0].issues || g_node[2].requests != g_node[2].issues ||
        g_node[1].requests > g_node[1].issues) begin
      $display("ERROR: register accesses %0d %0d %0d against requests %0d %0d %0d", g_node[0].requests,
               g_node[1].requests, g_node[2].requests, g_node[0].issues, g_node[1].issues, g_node[2].issues);
      errors++;
    end
    for (int k = 0; k < NODES; k++) begin
      $display("ring_tb:   node %0d: %0d reads, %0d writes, %0d reads and %0d writes refused", k, tally[k][0],
               tally[k][1], tally[k][2], tally[k][3]);
    end
    $display("ring_tb:   %0d frames passed through", passed);
    if (errors == 0) begin
      $display("ring_tb: PASS");
    end else begin
      $display("ring_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20ms;
    $display("ring_tb: FAIL (time-out)");
    $finish;
  end

endmodule
