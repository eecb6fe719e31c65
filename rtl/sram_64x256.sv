// Single-port SRAM of 64 words by 256 bits on the fakeram7_64x256 macro.
module sram_64x256 (
  input  logic           clk,
  input  logic           scan_enable,
  input  logic           enable,
  input  logic           write,
  input  logic [5:0]     address,
  input  logic [255:0]   write_data,
  output logic [255:0]   read_data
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

  fakeram7_64x256 macro (
    .clk     (access_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
