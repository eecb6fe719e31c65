// One correlator lane: a window sample times the conjugate of a sign pair.
module xcorr_lane (
  input  logic [23:0]        sample,   // I in [23:12], Q in [11:0]
  input  logic               sign_a,   // 1 subtracts
  input  logic               sign_b,
  output logic signed [12:0] part_i,
  output logic signed [12:0] part_q
);

  logic signed [12:0] value_i;
  logic signed [12:0] value_q;

  assign value_i = 13'(signed'(sample[23:12]));
  assign value_q = 13'(signed'(sample[11:0]));

  // (I + jQ)(a - jb) = (aI + bQ) + j(aQ - bI)
  assign part_i = (sign_a ? -value_i : value_i) + (sign_b ? -value_q : value_q);
  assign part_q = (sign_a ? -value_q : value_q) + (sign_b ? value_i : -value_i);

endmodule
