// Two-stage complex product x*conj(y), or the energies of x and y, rounded right by 5.
module autocorr_product (
  input  logic               clk,           // gated, loads the partial products
  input  logic               energy,
  input  logic [23:0]        x,
  input  logic [23:0]        y,
  output logic signed [19:0] real_part,
  output logic signed [19:0] imag_part
);

  // OPERANDS
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic signed [11:0] left [4];
  logic signed [11:0] right [4];

  assign x_i = x[23:12];
  assign x_q = x[11:0];
  assign y_i = y[23:12];
  assign y_q = y[11:0];

  always_comb begin
    if (energy) begin
      left[0] = x_i;
      right[0] = x_i;
      left[1] = x_q;
      right[1] = x_q;
      left[2] = y_i;
      right[2] = y_i;
      left[3] = y_q;
      right[3] = y_q;
    end
    else begin
      left[0] = x_i;
      right[0] = y_i;
      left[1] = x_q;
      right[1] = y_q;
      left[2] = x_q;
      right[2] = y_i;
      left[3] = x_i;
      right[3] = y_q;
    end
  end

  // STAGE 1
  // Each 12x12 product is split on the right operand into a signed upper six bits and an
  // unsigned lower six bits, so the first stage holds two 12x6 partial products.
  logic signed [17:0] upper [4];
  logic signed [17:0] lower [4];
  logic               energy_held;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      upper[k] <= left[k] * $signed(right[k][11:6]);
      lower[k] <= left[k] * $signed({1'b0, right[k][5:0]});
    end
    energy_held <= energy;
  end

  // STAGE 2
  logic signed [23:0] whole [4];
  logic signed [24:0] real_sum;
  logic signed [24:0] imag_sum;
  logic signed [24:0] real_rounded;
  logic signed [24:0] imag_rounded;

  always_comb begin
    for (int k = 0; k < 4; k++)
      whole[k] = (24'(upper[k]) <<< 6) + 24'(lower[k]);
  end

  assign real_sum = 25'(whole[0]) + 25'(whole[1]);
  assign imag_sum = energy_held ? 25'(whole[2]) + 25'(whole[3]) : 25'(whole[2]) - 25'(whole[3]);
  assign real_rounded = (real_sum + 25'sd16) >>> 5;
  assign imag_rounded = (imag_sum + 25'sd16) >>> 5;
  assign real_part = real_rounded[19:0];
  assign imag_part = imag_rounded[19:0];

endmodule
