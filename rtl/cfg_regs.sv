// Configuration and status registers

module cfg_regs #(
  parameter int NUM_HYP = 4
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n_sync,
  input  logic                   scan_en,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [5:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,
  output logic                   dc_en,
  output logic                   dec_en,
  output logic [30:0]            energy_thresh,
  output logic [7:0]             guard,
  output logic [3:0]             fb_weight,
  output logic [2:0]             cfo_shift,
  output logic [6:0]             corr_thresh,
  output logic [NUM_HYP-1:0]     hyp_en,
  output logic [11:0]            max_bits,
  output logic [78:0]            chan_mask,
  output logic [NUM_HYP*64-1:0]  sync_words,
  input  logic                   adc_link_up,
  input  logic                   adc_overflow,
  input  logic                   restart,
  input  logic                   pkt_drop,
  input  logic                   dec_drop,
  input  logic [20:0]            frame,
  input  logic [78:0]            valid1,
  input  logic [78:0]            valid2
);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_ENERGY = 6'h03;
  localparam logic [5:0] ADDR_GUARD = 6'h04;
  localparam logic [5:0] ADDR_SLICER = 6'h05;
  localparam logic [5:0] ADDR_CORR = 6'h06;
  localparam logic [5:0] ADDR_MAX_BITS = 6'h07;
  localparam logic [5:0] ADDR_MASK0 = 6'h08;
  localparam logic [5:0] ADDR_MASK1 = 6'h09;
  localparam logic [5:0] ADDR_MASK2 = 6'h0A;
  localparam logic [5:0] ADDR_PKT_DROP = 6'h0B;
  localparam logic [5:0] ADDR_DEC_DROP = 6'h0C;
  localparam logic [5:0] ADDR_FRAME = 6'h0D;
  localparam logic [5:0] ADDR_GAP_COUNT = 6'h0E;
  localparam logic [5:0] ADDR_SYNC = 6'h10;
  localparam logic [5:0] ADDR_VALID1 = 6'h30;
  localparam logic [5:0] ADDR_VALID2 = 6'h34;

  localparam logic [31:0] ID_VALUE = {16'h5352, 8'h00, 8'(NUM_HYP)};

  logic        write;
  logic        reset_open;
  logic        energy_load;
  logic        mask0_load;
  logic        mask1_load;
  logic        energy_clk;
  logic        mask0_clk;
  logic        mask1_clk;
  logic [14:0] mask2;
  logic [31:0] mask1;
  logic [31:0] mask0;
  logic [15:0] pkt_drop_count;
  logic [15:0] dec_drop_count;
  logic [15:0] gap_count;
  logic [11:0] hyp_en_field;
  logic [31:0] read_value;

  assign write = reg_req & reg_write;

  // Open the gates during reset
  // The gated registers then also reset in a simulation that holds reset low from time zero,
  // where no reset edge occurs.
  assign reset_open = ~core_rst_n_sync;

  // Small registers
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      dc_en <= 1'b1;
      dec_en <= 1'b1;
      guard <= 8'd32;
      fb_weight <= 4'd4;
      cfo_shift <= 3'd5;
      corr_thresh <= 7'd4;
      hyp_en <= '0;
      max_bits <= 12'd2880;
      mask2 <= 15'h7FFF;
    end else if (write) begin
      if (reg_addr == ADDR_CTRL) begin
        dc_en <= reg_wdata[0];
        dec_en <= reg_wdata[1];
      end
      if (reg_addr == ADDR_GUARD) begin
        guard <= reg_wdata[7:0];
      end
      if (reg_addr == ADDR_SLICER) begin
        fb_weight <= reg_wdata[3:0];
        cfo_shift <= reg_wdata[6:4];
      end
      if (reg_addr == ADDR_CORR) begin
        corr_thresh <= reg_wdata[6:0];
        hyp_en <= reg_wdata[16 +: NUM_HYP];
      end
      if (reg_addr == ADDR_MAX_BITS) begin
        max_bits <= reg_wdata[11:0];
      end
      if (reg_addr == ADDR_MASK2) begin
        mask2 <= reg_wdata[14:0];
      end
    end
  end

  // Load the wide registers on gated clocks
  assign energy_load = reset_open | (write & (reg_addr == ADDR_ENERGY));
  assign mask0_load = reset_open | (write & (reg_addr == ADDR_MASK0));
  assign mask1_load = reset_open | (write & (reg_addr == ADDR_MASK1));

  clock_gate u_energy_gate (
    .clk     (core_clk),
    .en      (energy_load),
    .test_en (scan_en),
    .gclk    (energy_clk)
  );

  clock_gate u_mask0_gate (
    .clk     (core_clk),
    .en      (mask0_load),
    .test_en (scan_en),
    .gclk    (mask0_clk)
  );

  clock_gate u_mask1_gate (
    .clk     (core_clk),
    .en      (mask1_load),
    .test_en (scan_en),
    .gclk    (mask1_clk)
  );

  always_ff @(posedge energy_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      energy_thresh <= 31'h0010_0000;
    end else begin
      energy_thresh <= reg_wdata[30:0];
    end
  end

  always_ff @(posedge mask0_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      mask0 <= 32'hFFFF_FFFF;
    end else begin
      mask0 <= reg_wdata;
    end
  end

  always_ff @(posedge mask1_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      mask1 <= 32'hFFFF_FFFF;
    end else begin
      mask1 <= reg_wdata;
    end
  end

  assign chan_mask = {mask2, mask1, mask0};

  // Load the sync words on gated clocks
  for (genvar h = 0; h < NUM_HYP; h++) begin : g_sync
    logic lo_load;
    logic hi_load;
    logic lo_clk;
    logic hi_clk;
    logic [31:0] lo_word;
    logic [31:0] hi_word;

    assign lo_load = reset_open | (write & (reg_addr == ADDR_SYNC + 6'(2 * h)));
    assign hi_load = reset_open | (write & (reg_addr == ADDR_SYNC + 6'(2 * h + 1)));

    clock_gate u_lo_gate (
      .clk     (core_clk),
      .en      (lo_load),
      .test_en (scan_en),
      .gclk    (lo_clk)
    );

    clock_gate u_hi_gate (
      .clk     (core_clk),
      .en      (hi_load),
      .test_en (scan_en),
      .gclk    (hi_clk)
    );

    always_ff @(posedge lo_clk or negedge core_rst_n_sync) begin
      if (!core_rst_n_sync) begin
        lo_word <= '0;
      end else begin
        lo_word <= reg_wdata;
      end
    end

    always_ff @(posedge hi_clk or negedge core_rst_n_sync) begin
      if (!core_rst_n_sync) begin
        hi_word <= '0;
      end else begin
        hi_word <= reg_wdata;
      end
    end

    assign sync_words[64 * h +: 64] = {hi_word, lo_word};
  end

  // Saturating event counters
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      pkt_drop_count <= '0;
      dec_drop_count <= '0;
      gap_count <= '0;
    end else begin
      if (pkt_drop && pkt_drop_count != 16'hFFFF) begin
        pkt_drop_count <= pkt_drop_count + 16'd1;
      end
      if (dec_drop && dec_drop_count != 16'hFFFF) begin
        dec_drop_count <= dec_drop_count + 16'd1;
      end
      if (restart && gap_count != 16'hFFFF) begin
        gap_count <= gap_count + 16'd1;
      end
    end
  end

  // Select the read value
  assign hyp_en_field = 12'(hyp_en);

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {30'd0, dec_en, dc_en};
      ADDR_STATUS: read_value = {30'd0, adc_overflow, adc_link_up};
      ADDR_ENERGY: read_value = {1'b0, energy_thresh};
      ADDR_GUARD: read_value = {24'd0, guard};
      ADDR_SLICER: read_value = {25'd0, cfo_shift, fb_weight};
      ADDR_CORR: read_value = {4'd0, hyp_en_field, 9'd0, corr_thresh};
      ADDR_MAX_BITS: read_value = {20'd0, max_bits};
      ADDR_MASK0: read_value = mask0;
      ADDR_MASK1: read_value = mask1;
      ADDR_MASK2: read_value = {17'd0, mask2};
      ADDR_PKT_DROP: read_value = {16'd0, pkt_drop_count};
      ADDR_DEC_DROP: read_value = {16'd0, dec_drop_count};
      ADDR_FRAME: read_value = {11'd0, frame};
      ADDR_GAP_COUNT: read_value = {16'd0, gap_count};
      ADDR_VALID1: read_value = valid1[31:0];
      ADDR_VALID1 + 6'd1: read_value = valid1[63:32];
      ADDR_VALID1 + 6'd2: read_value = {17'd0, valid1[78:64]};
      ADDR_VALID2: read_value = valid2[31:0];
      ADDR_VALID2 + 6'd1: read_value = valid2[63:32];
      ADDR_VALID2 + 6'd2: read_value = {17'd0, valid2[78:64]};
      default: begin
        for (int h = 0; h < NUM_HYP; h++) begin
          if (reg_addr == ADDR_SYNC + 6'(2 * h)) begin
            read_value = sync_words[64 * h +: 32];
          end
          if (reg_addr == ADDR_SYNC + 6'(2 * h + 1)) begin
            read_value = sync_words[64 * h + 32 +: 32];
          end
        end
      end
    endcase
  end

  // Register the read data
  always_ff @(posedge core_clk) begin
    reg_rdata <= read_value;
  end

endmodule
