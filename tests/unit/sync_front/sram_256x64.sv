// Bench stand-in for the 256x64 SRAM wrapper with random contents and idle reads.
module sram_256x64 (
  input  logic           clk,
  input  logic           scan_enable,
  input  logic           enable,
  input  logic           write,
  input  logic [7:0]     address,
  input  logic [63:0]    write_data,
  output logic [63:0]    read_data
);

  logic [63:0] memory [256];

  function automatic logic [63:0] noise();
    return {$urandom, $urandom};
  endfunction

  initial begin
    for (int word = 0; word < 256; word++)
      memory[word] = noise();
  end

  always_ff @(posedge clk) begin
    if (enable && write) begin
      memory[address] <= write_data;
      read_data <= noise();
    end
    else if (enable)
      read_data <= memory[address];
    else
      read_data <= noise();
  end

endmodule
