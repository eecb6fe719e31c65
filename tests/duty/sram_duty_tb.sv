// Counts the cycles in which each SRAM wrapper is enabled while the bench runs one of its tests.
module sram_duty_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SRAMS = 7;

  tarland_sync_tb bench ();

  // ENABLES
  logic [SRAMS-1:0] enables;

  assign enables[0] = bench.dut.correlator.lag_ram0.enable;
  assign enables[1] = bench.dut.correlator.lag_ram1.enable;
  assign enables[2] = bench.dut.capture_store.capture_ram0.enable;
  assign enables[3] = bench.dut.capture_store.capture_ram1.enable;
  assign enables[4] = bench.dut.header_front.subcarrier_ram.enable;
  assign enables[5] = bench.dut.decoder.llr_ram0.enable;
  assign enables[6] = bench.dut.decoder.llr_ram1.enable;

  string names [SRAMS] = '{
    "correlator.lag_ram0", "correlator.lag_ram1",
    "capture_store.capture_ram0", "capture_store.capture_ram1",
    "header_front.subcarrier_ram", "decoder.llr_ram0", "decoder.llr_ram1"
  };

  // COUNTS
  longint cycles = 0;
  longint enabled [SRAMS];
  longint unknown [SRAMS];

  initial
    for (int i = 0; i < SRAMS; i++) begin
      enabled[i] = 0;
      unknown[i] = 0;
    end

  // An enable that is X or Z at an edge is counted apart, so that the duty does not hide it.
  always @(posedge bench.core_clk) begin
    cycles++;
    for (int i = 0; i < SRAMS; i++)
      if (enables[i] === 1'b1)
        enabled[i]++;
      else if (enables[i] !== 1'b0)
        unknown[i]++;
  end

  final begin
    $display("DUTY cycles %0d end_ns %0.3f", cycles, $realtime);
    for (int i = 0; i < SRAMS; i++)
      $display("DUTY %s enabled %0d unknown %0d duty %0.6f", names[i], enabled[i], unknown[i],
               cycles > 0 ? real'(enabled[i]) / real'(cycles) : 0.0);
  end

endmodule
