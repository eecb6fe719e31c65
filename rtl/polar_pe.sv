// Decoder processing element: min-sum f or g on 8-bit LLRs, saturated to +-127.
module polar_pe (
  input  logic [7:0] a,              // LLR i of the node
  input  logic [7:0] b,              // LLR i + half of the node
  input  logic       g_select,
  input  logic       partial_sum,
  output logic [7:0] result
);

  // SUM AND DIFFERENCE
  // Both g candidates are formed at once, so the partial sum only picks one at the end. The f
  // comparison is read from the same two signs, which keeps f to one adder as well.
  logic [8:0] sum;
  logic [8:0] difference;

  assign sum = {b[7], b} + {a[7], a};
  assign difference = {b[7], b} - {a[7], a};

  function automatic logic [7:0] clamp(input logic [8:0] value);
    if (!value[8] && value[7]) begin
      return 8'h7F;
    end else if (value[8] && (!value[7] || value[6:0] == 7'd0)) begin
      return 8'h81;
    end else begin
      return value[7:0];
    end
  endfunction

  function automatic logic [7:0] negate(input logic [7:0] value);
    return (value == 8'h80) ? 8'h7F : 8'(-value);
  endfunction

  // G FUNCTION
  logic [7:0] g_plus;
  logic [7:0] g_minus;

  assign g_plus = clamp(sum);
  assign g_minus = clamp(difference);

  // F FUNCTION
  // |a| < |b| follows from b - a when the signs agree and from b + a when they differ. Ties may
  // go either way because both give the same magnitude.
  logic       a_smaller;
  logic [7:0] f_value;

  always_comb begin
    case ({a[7], b[7]})
      2'b00: a_smaller = !difference[8];
      2'b11: a_smaller = difference[8];
      2'b01: a_smaller = sum[8];
      default: a_smaller = !sum[8];
    endcase
  end

  always_comb begin
    if (a_smaller) begin
      f_value = b[7] ? negate(a) : a;
    end else begin
      f_value = a[7] ? negate(b) : b;
    end
  end

  assign result = g_select ? (partial_sum ? g_minus : g_plus) : f_value;

endmodule
