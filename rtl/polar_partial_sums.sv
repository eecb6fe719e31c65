// Partial-sum register of the decoder, updated by each decision and read one 16-bit slice at a time.
module polar_partial_sums (
  input  logic        clk,           // gated: runs in the clear and decision cycles only
  input  logic        clear,
  input  logic [6:0]  pair,          // first leaf of the decided node / 2
  input  logic [4:1]  stage,         // stage of the decided node, one-hot
  input  logic [15:0] toggles,       // partial sums of the node, repeated to 16 bits
  input  logic [3:0]  slice_index,
  output logic [15:0] slice
);

  // Position j holds the XOR of every decided bit u_i with i covering j (i & j == j). The g of a node
  // whose left child starts at leaf P then finds its partial sums at positions P, P + 1, and so on.
  logic [255:0] sums;
  logic [255:0] next_sums;
  logic [6:0]   reach;

  // UPDATE
  // A node of stage t toggles position j by its partial sum j mod 2^t wherever j / 2 lies under
  // pair with its low t - 1 bits set. For a leaf pair that is u0 ^ u1 on the even positions
  // covered by 2 pair and u1 on the odd ones.
  assign reach = {pair[6:3],
                  pair[2] || stage[4],
                  pair[1] || stage[4] || stage[3],
                  pair[0] || stage[4] || stage[3] || stage[2]};

  always_comb begin
    for (int j = 0; j < 256; j++) begin
      logic [7:0] position;
      logic covered;
      position = 8'(j);
      covered = ((position[7:1] & ~reach) == 7'd0);
      next_sums[j] = clear ? 1'b0 : (sums[j] ^ (covered & toggles[j % 16]));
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
