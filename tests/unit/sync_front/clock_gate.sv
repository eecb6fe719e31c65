// Bench stand-in for the clock-gate wrapper, a latch and an AND.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk)
      enable_latched = enable | scan_enable;
  end

  assign gated_clk = clk & enable_latched;

endmodule
