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
  logic signed [12:0] sum;
  logic signed [12:0] difference;

  assign value_i = 13'(signed'(sample[23:12]));
  assign value_q = 13'(signed'(sample[11:0]));
  assign sum = value_i + value_q;
  assign difference = value_i - value_q;

  // (I + jQ)(a - jb) is a(I + Q) - ja(I - Q) for equal signs and a(I - Q) + ja(I + Q)
  // otherwise, so each lane needs one sum, one difference and two negations.
  always_comb begin
    if (sign_a == sign_b) begin
      part_i = sign_a ? -sum : sum;
      part_q = sign_a ? difference : -difference;
    end else begin
      part_i = sign_a ? -difference : difference;
      part_q = sign_a ? -sum : sum;
    end
  end

endmodule
