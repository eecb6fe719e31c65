// CRC-16 (D^16 + D^12 + D^5 + 1, zero start) over up to two bits a cycle, in order.
module crc16 (
  input  logic        clk,
  input  logic        clear,
  input  logic        first_valid,
  input  logic        first_bit,
  input  logic        second_valid,
  input  logic        second_bit,
  output logic [15:0] remainder
);

  function automatic logic [15:0] shift_bit(input logic [15:0] register, input logic data);
    logic feedback;
    feedback = data ^ register[15];
    return {register[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
  endfunction

  logic [15:0] after_first;
  logic [15:0] after_second;

  assign after_first = first_valid ? shift_bit(remainder, first_bit) : remainder;
  assign after_second = second_valid ? shift_bit(after_first, second_bit) : after_first;

  always_ff @(posedge clk) begin
    if (clear) begin
      remainder <= '0;
    end else begin
      remainder <= after_second;
    end
  end

endmodule
