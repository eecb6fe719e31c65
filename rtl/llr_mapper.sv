// Rounding shift and 6-bit saturation of one combined value.
module llr_mapper (
  input  logic signed [25:0] value,
  input  logic [4:0]         shift,
  output logic signed [5:0]  llr
);

  // Shift value x 2 right, add one and drop the last bit, which rounds half up
  // for every shift including zero.
  logic signed [26:0] doubled;
  logic signed [26:0] shifted;
  logic signed [26:0] rounded;

  assign doubled = {value, 1'b0};
  assign shifted = doubled >>> shift;
  assign rounded = (shifted + 27'sd1) >>> 1;

  always_comb begin
    if (rounded > 27'sd31) begin
      llr = 6'sd31;
    end else if (rounded < -27'sd32) begin
      llr = -6'sd32;
    end else begin
      llr = rounded[5:0];
    end
  end

endmodule
