// Register file unit testbench

`timescale 1ns / 1ps

module cfg_tb #(
  parameter int NUM_HYP = 4
);

  logic                  core_clk = 1'b0;
  logic                  core_rst_n_sync = 1'b0;
  logic                  reg_req = 1'b0;
  logic                  reg_write = 1'b0;
  logic [5:0]            reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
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
  logic                  adc_link_up = 1'b0;
  logic                  adc_overflow = 1'b0;
  logic                  restart = 1'b0;
  logic                  pkt_drop = 1'b0;
  logic                  dec_drop = 1'b0;
  logic [20:0]           frame = '0;
  logic [78:0]           valid1 = '0;
  logic [78:0]           valid2 = '0;

  cfg_regs #(
    .NUM_HYP (NUM_HYP)
  ) dut (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (1'b0),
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

  always #3.472 core_clk = ~core_clk;

  // Reference register values and writable bits
  logic [31:0] model [64];
  logic [31:0] writable [64];
  int          errors = 0;
  int          pkt_count = 0;
  int          dec_count = 0;
  int          gap_count = 0;

  function automatic logic [31:0] hyp_mask();
    logic [31:0] m;
    m = '0;
    for (int h = 0; h < NUM_HYP; h++) begin
      m[16 + h] = 1'b1;
    end
    return m;
  endfunction

  task automatic reset_model();
    for (int a = 0; a < 64; a++) begin
      model[a] = '0;
      writable[a] = '0;
    end
    model[6'h00] = {16'h5352, 8'h00, 8'(NUM_HYP)};
    model[6'h01] = 32'h3;
    writable[6'h01] = 32'h3;
    model[6'h03] = 32'h0010_0000;
    writable[6'h03] = 32'h7FFF_FFFF;
    model[6'h04] = 32'd32;
    writable[6'h04] = 32'hFF;
    model[6'h05] = 32'h54;
    writable[6'h05] = 32'h7F;
    model[6'h06] = 32'h4;
    writable[6'h06] = hyp_mask() | 32'h7F;
    model[6'h07] = 32'd2880;
    writable[6'h07] = 32'hFFF;
    model[6'h08] = 32'hFFFF_FFFF;
    writable[6'h08] = 32'hFFFF_FFFF;
    model[6'h09] = 32'hFFFF_FFFF;
    writable[6'h09] = 32'hFFFF_FFFF;
    model[6'h0A] = 32'h7FFF;
    writable[6'h0A] = 32'h7FFF;
    for (int h = 0; h < NUM_HYP; h++) begin
      writable[6'h10 + 2 * h] = 32'hFFFF_FFFF;
      writable[6'h11 + 2 * h] = 32'hFFFF_FFFF;
    end
    pkt_count = 0;
    dec_count = 0;
    gap_count = 0;
  endtask

  // Values of the status registers from the inputs
  function automatic logic [31:0] live_value(input int a);
    case (a)
      6'h02: return {30'd0, adc_overflow, adc_link_up};
      6'h0B: return 32'(pkt_count);
      6'h0C: return 32'(dec_count);
      6'h0D: return {11'd0, frame};
      6'h0E: return 32'(gap_count);
      6'h30: return valid1[31:0];
      6'h31: return valid1[63:32];
      6'h32: return {17'd0, valid1[78:64]};
      6'h34: return valid2[31:0];
      6'h35: return valid2[63:32];
      6'h36: return {17'd0, valid2[78:64]};
      default: return model[a];
    endcase
  endfunction

  task automatic access(input bit is_write, input int a, input logic [31:0] data, output logic [31:0] value);
    reg_req = 1'b1;
    reg_write = is_write;
    reg_addr = 6'(a);
    reg_wdata = data;
    @(negedge core_clk);
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 6'($urandom);
    reg_wdata = $urandom;
    value = reg_rdata;
  endtask

  task automatic read_check(input int a);
    logic [31:0] value;
    access(1'b0, a, $urandom, value);
    if (value !== live_value(a)) begin
      $display("ERROR: read 0x%02h = %h, expected %h", a, value, live_value(a));
      errors++;
    end
  endtask

  task automatic write_one(input int a, input logic [31:0] data);
    logic [31:0] value;
    access(1'b1, a, data, value);
    model[a] = (model[a] & ~writable[a]) | (data & writable[a]);
  endtask

  // Compare the configuration outputs with the model
  task automatic check_outputs();
    logic [NUM_HYP*64-1:0] words;
    for (int h = 0; h < NUM_HYP; h++) begin
      words[64 * h +: 64] = {model[6'h11 + 2 * h], model[6'h10 + 2 * h]};
    end
    if (dc_en !== model[1][0] || dec_en !== model[1][1] || energy_thresh !== model[3][30:0] ||
        guard !== model[4][7:0] || fb_weight !== model[5][3:0] || cfo_shift !== model[5][6:4] ||
        corr_thresh !== model[6][6:0] || hyp_en !== model[6][16 +: NUM_HYP] || max_bits !== model[7][11:0] ||
        chan_mask !== {model[10][14:0], model[9], model[8]} || sync_words !== words) begin
      $display("ERROR: configuration outputs differ from the registers");
      errors++;
    end
  endtask

  task automatic read_all();
    for (int a = 0; a < 64; a++) begin
      read_check(a);
    end
  endtask

  // Run the checks
  initial begin
    logic [31:0] value;
    reset_model();
    repeat (3) @(negedge core_clk);
    core_rst_n_sync = 1'b1;
    @(negedge core_clk);
    $display("cfg_tb: NUM_HYP %0d, reset values", NUM_HYP);
    read_all();
    check_outputs();

    $display("cfg_tb: status and vectors");
    repeat (4) begin
      adc_link_up = 1'($urandom);
      adc_overflow = 1'($urandom);
      frame = 21'($urandom);
      valid1 = {$urandom, $urandom, $urandom};
      valid2 = {$urandom, $urandom, $urandom};
      read_all();
    end

    $display("cfg_tb: random writes to every address");
    repeat (20) begin
      for (int a = 0; a < 64; a++) begin
        write_one(a, $urandom);
        check_outputs();
      end
      read_all();
    end
    for (int i = 0; i < 400; i++) begin
      int a;
      a = $urandom_range(63);
      if ($urandom_range(1)) begin
        write_one(a, $urandom);
      end else begin
        read_check(a);
      end
      check_outputs();
    end

    $display("cfg_tb: counters up to saturation");
    for (int i = 0; i < 100000; i++) begin
      pkt_drop = 1'($urandom_range(3) != 0);
      dec_drop = (i % 5) != 0;
      restart = $urandom_range(3) != 0;
      @(negedge core_clk);
      pkt_count = (pkt_drop && pkt_count < 65535) ? pkt_count + 1 : pkt_count;
      dec_count = (dec_drop && dec_count < 65535) ? dec_count + 1 : dec_count;
      gap_count = (restart && gap_count < 65535) ? gap_count + 1 : gap_count;
      if (i % 20000 == 0) begin
        pkt_drop = 1'b0;
        dec_drop = 1'b0;
        restart = 1'b0;
        read_check(6'h0B);
        read_check(6'h0C);
        read_check(6'h0E);
      end
    end
    pkt_drop = 1'b0;
    dec_drop = 1'b0;
    restart = 1'b0;
    read_check(6'h0B);
    read_check(6'h0C);
    read_check(6'h0E);
    if (pkt_count != 65535 || dec_count != 65535 || gap_count != 65535) begin
      $display("ERROR: a counter did not reach saturation in the bench");
      errors++;
    end

    $display("cfg_tb: reset clears registers and counters");
    core_rst_n_sync = 1'b0;
    @(negedge core_clk);
    core_rst_n_sync = 1'b1;
    reset_model();
    read_all();
    check_outputs();
    access(1'b0, 0, '0, value);

    if (errors == 0) begin
      $display("cfg_tb: PASS");
    end else begin
      $display("cfg_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
