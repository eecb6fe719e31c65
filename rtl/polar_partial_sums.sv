// Partial-sum register of the decoder, updated by the leaf pair and read one 16-bit slice at a time.
module polar_partial_sums (
  input  logic        clk,           // gated: runs in the clear and leaf cycles only
  input  logic        clear,
  input  logic [6:0]  pair,          // first leaf of the decided pair / 2
  input  logic        bit_first,
  input  logic        bit_second,
  input  logic [3:0]  slice_index,
  output logic [15:0] slice
);

  // Position j holds the XOR of every decided bit u_i with i covering j (i & j == j). The g of a node
  // whose left child starts at leaf P then finds its partial sums at positions P, P + 1, and so on.
  logic [255:0] sums;
  logic [255:0] next_sums;

  // UPDATE
  // u_2k toggles the even positions covered by 2k, and u_2k+1 toggles both positions of each of them.
  always_comb begin
    for (int j = 0; j < 256; j++) begin
      logic [7:0] position;
      logic covered;
      logic toggle;
      position = 8'(j);
      covered = ((position[7:1] & ~pair) == 7'd0);
      toggle = position[0] ? bit_second : (bit_first ^ bit_second);
      next_sums[j] = clear ? 1'b0 : (sums[j] ^ (covered & toggle));
    end
  end

  always_ff @(posedge clk) begin
    sums <= next_sums;
  end

  // SLICE READ
  always_comb begin
    slice = '0;
    for (int q = 0; q < 16; q++) begin
      if (slice_index == 4'(q)) begin
        slice = sums[16 * q +: 16];
      end
    end
  end

endmodule
