// CRC-16 (D^16 + D^12 + D^5 + 1, zero start) over 1, 2, 4, 8 or 16 bits a cycle, first bit leftmost.
module crc16 (
  input  logic        clk,
  input  logic        clear,
  input  logic [4:0]  width,         // one-hot: 1, 2, 4, 8 or 16 bits, none when zero
  input  logic [15:0] data,          // first bit in bit 15
  output logic [15:0] remainder
);

  // Each width unrolls the bit-serial step, and synthesis reduces it to one XOR network.
  function automatic logic [15:0] take_bits(input logic [15:0] register, input logic [15:0] bits,
                                            input int count);
    logic [15:0] next;
    logic feedback;
    next = register;
    for (int i = 0; i < count; i++) begin
      feedback = bits[15 - i] ^ next[15];
      next = {next[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return next;
  endfunction

  logic [15:0] next_remainder;

  always_comb begin
    next_remainder = remainder;
    if (width[0]) begin
      next_remainder = take_bits(remainder, data, 1);
    end
    if (width[1]) begin
      next_remainder = take_bits(remainder, data, 2);
    end
    if (width[2]) begin
      next_remainder = take_bits(remainder, data, 4);
    end
    if (width[3]) begin
      next_remainder = take_bits(remainder, data, 8);
    end
    if (width[4]) begin
      next_remainder = take_bits(remainder, data, 16);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      remainder <= '0;
    end else begin
      remainder <= next_remainder;
    end
  end

endmodule
