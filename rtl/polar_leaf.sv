// Leaf pair: decides both bits of a stage-1 node in one cycle.
module polar_leaf (
  input  logic [7:0] a,
  input  logic [7:0] b,
  input  logic       frozen_first,
  input  logic       frozen_second,
  output logic       bit_first,
  output logic       bit_second
);

  logic [8:0] sum;
  logic [8:0] difference;

  // The sign of f needs no minimum, so the first decision is ready after a few gates. Both g sums are
  // formed at once and the first decision only picks one sign, which keeps the loop to one adder.
  assign bit_first = !frozen_first && (a[7] ^ b[7]) && (|a) && (|b);

  assign sum = {b[7], b} + {a[7], a};
  assign difference = {b[7], b} - {a[7], a};
  assign bit_second = !frozen_second && (bit_first ? difference[8] : sum[8]);

endmodule
