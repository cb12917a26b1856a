// Crossing reset handshake, one side

module link_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic other_hold,
  input  logic other_ack,
  output logic hold,
  output logic ack,
  output logic clear,
  output logic run
);

  logic other_hold_sync;
  logic other_ack_sync;
  logic cleared;

  // Synchronize the other side's handshake
  sync_2ff #(
    .WIDTH (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({other_hold, other_ack}),
    .q     ({other_hold_sync, other_ack_sync})
  );

  // Note the first clear of this side's own hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b0;
    end else begin
      cleared <= hold & other_ack_sync;
    end
  end

  // Hold from the local reset until one cycle after the clear
  // The cycle between the clear and the release lets the cleared registers reach the
  // other side's synchronizers no later than the release does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b1;
    end else if (cleared & other_ack_sync) begin
      hold <= 1'b0;
    end
  end

  // Acknowledge the other side's hold
  // The acknowledge rises at the edge at which the clear first acts and falls one cycle
  // after the hold is seen released, which also delays this side's resume by that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= other_hold_sync;
    end
  end

  // Clear for the other side's hold, or for this side's own once acknowledged
  assign clear = other_hold_sync | (hold & other_ack_sync);

  // Run only with both handshakes idle
  assign run = ~hold & ~ack & ~other_hold_sync & ~other_ack_sync;

endmodule
