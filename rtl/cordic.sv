// Pipelined CORDIC that gives the angle of a vector or rotates a sample.
module cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        in_valid,
  input  logic        in_vectoring,
  input  logic [11:0] in_x,
  input  logic [11:0] in_y,
  input  logic [15:0] in_angle,
  output logic        out_valid,
  output logic        out_vectoring,
  output logic [11:0] out_x,
  output logic [11:0] out_y,
  output logic [15:0] out_angle
);

  localparam int STAGES = 8;         // two iterations a stage
  localparam int WIDTH = 18;         // 12-bit input, 4 guard bits, 2 bits of growth
  localparam int ANGLE_WIDTH = 20;   // full circle = 2^20

  typedef logic signed [WIDTH-1:0] value_t;
  typedef logic signed [ANGLE_WIDTH-1:0] angle_t;

  // ARCTANGENT TABLE

  function automatic angle_t arctangent(input int iteration);
    case (iteration)
      0:       arctangent = 20'd131072;
      1:       arctangent = 20'd77376;
      2:       arctangent = 20'd40884;
      3:       arctangent = 20'd20753;
      4:       arctangent = 20'd10417;
      5:       arctangent = 20'd5213;
      6:       arctangent = 20'd2607;
      7:       arctangent = 20'd1304;
      8:       arctangent = 20'd652;
      9:       arctangent = 20'd326;
      10:      arctangent = 20'd163;
      11:      arctangent = 20'd81;
      12:      arctangent = 20'd41;
      13:      arctangent = 20'd20;
      14:      arctangent = 20'd10;
      default: arctangent = 20'd5;
    endcase
  endfunction

  // Shift right with round-half-up. The rounding bit goes in as the adder's carry.
  // Synthesis sign-extends a bit taken from a signed function argument, so the bit is
  // picked with a mask and widened by concatenation.
  function automatic value_t rounded_shift(input value_t value, input int amount);
    logic [WIDTH-1:0] half;            // weight of the last bit shifted out, 0 for no shift
    logic             round_up;
    value_t           shifted;
    half = {{(WIDTH-1){1'b0}}, 1'b1} << amount >> 1;
    round_up = |(value & half);
    shifted = value >>> amount;
    rounded_shift = shifted + value_t'({{(WIDTH-1){1'b0}}, round_up});
  endfunction

  function automatic logic [2*WIDTH+ANGLE_WIDTH-1:0] iterate(input value_t x, input value_t y,
                                                          input angle_t z, input logic vectoring,
                                                          input int iteration);
    value_t x_shifted;
    value_t y_shifted;
    logic counterclockwise;
    x_shifted = rounded_shift(x, iteration);
    y_shifted = rounded_shift(y, iteration);
    counterclockwise = vectoring ? y[WIDTH-1] : !z[ANGLE_WIDTH-1];
    if (counterclockwise)
      iterate = {value_t'(x - y_shifted), value_t'(y + x_shifted), angle_t'(z - arctangent(iteration))};
    else
      iterate = {value_t'(x + y_shifted), value_t'(y - x_shifted), angle_t'(z + arctangent(iteration))};
  endfunction

  function automatic logic [11:0] output_sample(input value_t value);
    logic signed [WIDTH-5:0] rounded;
    rounded = {value[WIDTH-1], value[WIDTH-1:5]} + {{(WIDTH-5){1'b0}}, value[4]};
    if (rounded > 2047)
      output_sample = 12'sd2047;
    else if (rounded < -2047)
      output_sample = -12'sd2047;
    else
      output_sample = rounded[11:0];
  endfunction

  // CLOCK GATE

  logic [STAGES+1:0] valid;          // 0 after the fold, STAGES+1 at the output
  logic              gated_clk;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (in_valid || (|valid[STAGES:0])),
    .scan_enable(scan_enable),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[STAGES:0], in_valid};
  end

  // QUADRANT FOLD

  value_t     x [1:STAGES];
  value_t     y [1:STAGES];
  angle_t     z [1:STAGES];
  logic [STAGES:0] vectoring;

  logic               fold;
  logic signed [12:0] x_in;
  logic signed [12:0] y_in;
  logic signed [12:0] x_folded;      // 13 bits, because -2048 folds to +2048
  logic signed [12:0] y_folded;
  logic [15:0]        z_folded;

  assign fold = in_vectoring ? in_x[11] : (in_angle[15] ^ in_angle[14]);
  assign x_in = {in_x[11], in_x};
  assign y_in = {in_y[11], in_y};

  // A fold negates the vector and moves the angle by half a circle, which is just the
  // top bit of the angle.
  always_ff @(posedge gated_clk) begin
    x_folded <= fold ? -x_in : x_in;
    y_folded <= fold ? -y_in : y_in;
    if (in_vectoring)
      z_folded <= {fold, 15'b0};
    else
      z_folded <= {in_angle[15] ^ fold, in_angle[14:0]};
    vectoring[0] <= in_vectoring;
  end

  // ITERATIONS

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    value_t                         x_stage;
    value_t                         y_stage;
    angle_t                         z_stage;
    logic [2*WIDTH+ANGLE_WIDTH-1:0] first;
    logic [2*WIDTH+ANGLE_WIDTH-1:0] second;

    // The guard bits and the four lowest angle bits are zero after the fold, so they
    // are not stored there.
    if (stage == 0) begin : g_folded
      assign x_stage = {x_folded[12], x_folded, 4'b0};
      assign y_stage = {y_folded[12], y_folded, 4'b0};
      assign z_stage = {z_folded, 4'b0};
    end else begin : g_stored
      assign x_stage = x[stage];
      assign y_stage = y[stage];
      assign z_stage = z[stage];
    end

    assign first = iterate(x_stage, y_stage, z_stage, vectoring[stage], 2 * stage);
    assign second = iterate(first[2*WIDTH+ANGLE_WIDTH-1-:WIDTH], first[WIDTH+ANGLE_WIDTH-1-:WIDTH],
                            first[ANGLE_WIDTH-1:0], vectoring[stage], 2 * stage + 1);

    always_ff @(posedge gated_clk) begin
      x[stage+1] <= second[2*WIDTH+ANGLE_WIDTH-1-:WIDTH];
      y[stage+1] <= second[WIDTH+ANGLE_WIDTH-1-:WIDTH];
      z[stage+1] <= second[ANGLE_WIDTH-1:0];
      vectoring[stage+1] <= vectoring[stage];
    end
  end

  // OUTPUT ROUNDING

  always_ff @(posedge gated_clk) begin
    out_x <= output_sample(x[STAGES]);
    out_y <= output_sample(y[STAGES]);
    out_angle <= z[STAGES][ANGLE_WIDTH-1:4] + {15'b0, z[STAGES][3]};   // a bit of a signed array element, so no cast
    out_vectoring <= vectoring[STAGES];
  end

  assign out_valid = valid[STAGES+1];

endmodule
