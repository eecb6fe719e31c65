// Single-port SRAM of 256 words by 128 bits on the fakeram_256x128 macro.
module sram_256x128 (
  input  logic           clk,
  input  logic           scan_enable,
  input  logic           enable,
  input  logic           write,
  input  logic [7:0]     address,
  input  logic [127:0]   write_data,
  output logic [127:0]   read_data
);

  // The macro charges its clock pin on every edge, so it is clocked only in cycles that access
  // it. No read result is used after an idle edge, when the macro's output is undefined.
  logic access_clk;

  clock_gate access_gate (
    .clk         (clk),
    .enable      (enable),
    .scan_enable (scan_enable),
    .gated_clk   (access_clk)
  );

  fakeram_256x128 macro (
    .clk     (access_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
