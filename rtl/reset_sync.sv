// Reset synchronizer giving an early reset for port flops and a later one for the logic.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic port_rst_n,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;
  logic logic_stage;

  // The reset pin goes through D, not a reset pin, so assertion is synchronous as well as release.
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
    logic_stage <= second_stage;
  end

  // SCAN BYPASS
  assign port_rst_n = scan_mode ? rst_in_n : second_stage;
  assign rst_n = scan_mode ? rst_in_n : logic_stage;

endmodule
