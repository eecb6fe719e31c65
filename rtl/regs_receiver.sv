// Receiving end of a toggle crossing, held in reset while the link is down.
module regs_receiver (
  input  logic clk,
  input  logic active,
  input  logic toggle,
  output logic seen,
  output logic arrived
);

  logic synced;

  sync_2ff toggle_sync (
    .clk   (clk),
    .rst_n (active),
    .d     (toggle),
    .q     (synced)
  );

  // The seen flop doubles as the acknowledge toggle sent back to the other domain.
  always_ff @(posedge clk) begin
    if (!active)
      seen <= 1'b0;
    else
      seen <= synced;
  end

  assign arrived = active && (synced != seen);

endmodule
