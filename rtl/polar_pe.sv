// Decoder processing element: min-sum f or g on 8-bit LLRs, saturated to +-127.
module polar_pe (
  input  logic [7:0] a,              // LLR i of the node
  input  logic [7:0] b,              // LLR i + half of the node
  input  logic       g_select,
  input  logic       partial_sum,
  output logic [7:0] result
);

  // F FUNCTION
  logic [7:0] magnitude_a;
  logic [7:0] magnitude_b;
  logic [7:0] minimum;
  logic [7:0] f_magnitude;
  logic [7:0] f_value;

  assign magnitude_a = a[7] ? 8'(-a) : a;
  assign magnitude_b = b[7] ? 8'(-b) : b;
  assign minimum = (magnitude_a < magnitude_b) ? magnitude_a : magnitude_b;
  assign f_magnitude = minimum[7] ? 8'd127 : minimum;
  assign f_value = (a[7] ^ b[7]) ? 8'(-f_magnitude) : f_magnitude;

  // G FUNCTION
  logic [8:0] sum;
  logic [7:0] g_value;

  assign sum = partial_sum ? ({b[7], b} - {a[7], a}) : ({b[7], b} + {a[7], a});

  always_comb begin
    if (!sum[8] && sum[7]) begin
      g_value = 8'sd127;
    end else if (sum[8] && (sum[7:0] <= 8'h80)) begin
      g_value = 8'h81;
    end else begin
      g_value = sum[7:0];
    end
  end

  assign result = g_select ? g_value : f_value;

endmodule
