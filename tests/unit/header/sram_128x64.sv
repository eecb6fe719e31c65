// Behavioural stand-in for the 128x64 SRAM wrapper, for the unit bench only.
module sram_128x64 (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] memory [128];

  // Contents are undefined after reset, and read data is undefined except
  // in the cycle after a read, so both show random values here.
  initial begin
    for (int i = 0; i < 128; i++) begin
      memory[i] = {$urandom, $urandom};
    end
  end

  always_ff @(posedge clk) begin
    if (enable && write) begin
      memory[address] <= write_data;
    end
    if (enable && !write) begin
      read_data <= memory[address];
    end else begin
      read_data <= {$urandom, $urandom};
    end
  end

endmodule
