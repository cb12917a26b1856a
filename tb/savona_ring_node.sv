// Register ring node of the testbench

module savona_ring_node #(
  parameter int NODE = 1
) (
  input  logic clk,
  input  logic ring_in,
  output logic ring_out
);

  // Frame fields, bit 0 of a frame first
  localparam int FRAME_BITS = 45;
  localparam int DELAY = 8;

  // Per-frame context, two frames may overlap in the delay line
  typedef struct {
    logic [44:0] bits;
    logic [31:0] read_data;
  } context_t;

  // Delay line entry
  typedef struct {
    logic bit_value;
    int   position;
    int   slot;
  } stage_t;

  logic [31:0] registers [0:63];
  context_t    contexts [0:1];
  stage_t      line [0:DELAY-1];
  int          position;
  int          slot;
  int          acted;

  // Recognizable register contents
  initial begin
    for (int address = 0; address < 64; address++) begin
      registers[address] = 32'hB000_0000 | (32'(NODE) << 20) | (32'(address) << 8) | 32'(address);
    end
    for (int index = 0; index < DELAY; index++) begin
      line[index] = '{bit_value: 1'b0, position: -1, slot: 0};
    end
    contexts[0] = '{bits: '0, read_data: '0};
    contexts[1] = '{bits: '0, read_data: '0};
    position = -1;
    slot = 0;
    acted = 0;
    ring_out = 1'b0;
  end

  // Field helpers on a 45-bit frame value (frame bit k is value bit 44-k)
  function automatic logic [3:0] hop_of(logic [44:0] bits);
    return bits[42:39];
  endfunction

  function automatic logic [5:0] address_of(logic [44:0] bits);
    return bits[38:33];
  endfunction

  // Output bit of a frame position, from the fields received so far
  function automatic logic modified(stage_t entry);
    logic [44:0] bits;
    logic [3:0]  hop;
    logic [3:0]  next_hop;
    logic        acting;
    bits = contexts[entry.slot].bits;
    hop = hop_of(bits);
    acting = (hop == 4'd0);
    next_hop = acting ? 4'd15 : hop - 4'd1;
    if (entry.position < 0) begin
      return entry.bit_value;
    end
    if (entry.position >= 2 && entry.position <= 5) begin
      return next_hop[5 - entry.position];
    end
    if (acting && !bits[43] && entry.position >= 12 && entry.position <= 43) begin
      return contexts[entry.slot].read_data[43 - entry.position];
    end
    if (acting && entry.position == 44) begin
      return 1'b0;
    end
    return entry.bit_value;
  endfunction

  always @(posedge clk) begin
    stage_t entry;
    stage_t leaving;

    // Place the sampled bit in its frame
    entry.bit_value = ring_in;
    entry.position = -1;
    entry.slot = slot;
    if (position < 0 && ring_in) begin
      slot = 1 - slot;
      contexts[slot].bits = '0;
      position = 0;
    end
    if (position >= 0) begin
      entry.position = position;
      entry.slot = slot;
      contexts[slot].bits[44 - position] = ring_in;
      position = (position == FRAME_BITS - 1) ? -1 : position + 1;
    end

    // Latch read data once the address is complete
    if (entry.position == 11) begin
      contexts[slot].read_data = registers[address_of(contexts[slot].bits)];
    end

    // Write at the end of the data field
    if (entry.position == 43 && hop_of(contexts[slot].bits) == 4'd0 && contexts[slot].bits[43]) begin
      registers[address_of(contexts[slot].bits)] = contexts[slot].bits[32:1];
    end
    if (entry.position == 43 && hop_of(contexts[slot].bits) == 4'd0) begin
      acted = acted + 1;
    end

    // Drive the bit sampled eight edges ago
    leaving = line[DELAY - 1];
    for (int index = DELAY - 1; index > 0; index--) begin
      line[index] = line[index - 1];
    end
    line[0] = entry;
    ring_out <= modified(leaving);
  end

endmodule
