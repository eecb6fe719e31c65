// Correlator lanes on the 64-sample window, with their adder tree and accumulator.
module cross_correlator
  import tarland_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_enable,
  input  logic                           shift_valid,
  input  logic [23:0]                    shift_sample,
  input  logic                           lane_valid,
  input  logic [$clog2(64/LANES)-1:0]    lane_phase,
  input  logic                           lane_first,
  input  logic                           lane_last,
  input  logic                           dft_mode,
  input  logic [4:0]                     dft_bin,
  input  logic [63:0]                    reference_signs,
  output logic                           sum_valid,
  output logic signed [18:0]             sum_i,
  output logic signed [18:0]             sum_q
);

  // WINDOW

  logic [23:0] window [64];          // 0 oldest, 63 newest, odd positions inverted
  logic        window_clk;

  clock_gate u_window_gate (
    .clk        (clk),
    .enable     (shift_valid),
    .scan_enable(scan_enable),
    .gated_clk  (window_clk)
  );

  // Odd positions hold the complement of their sample. The flops have only an inverted
  // output, so a chain that alternates polarity needs no inverter from stage to stage.
  always_ff @(posedge window_clk) begin
    for (int position = 0; position < 63; position++)
      window[position] <= ~window[position+1];
    window[63] <= ~shift_sample;
  end

  // LANES

  logic signed [12:0] part_i [LANES];
  logic signed [12:0] part_q [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [5:0] position;
    logic [4:0] twiddle;
    logic       sign_a;
    logic       sign_b;

    assign position = 6'(lane_phase * LANES + lane);

    // Twiddle exp(-j 2 pi b n / 32) is taken to the diagonal of its octant pair,
    // so only the top two bits of b * n mod 32 matter.
    assign twiddle = 5'(dft_bin * position[4:0]);

    always_comb begin
      if (dft_mode) begin
        sign_a = twiddle[4] ^ twiddle[3];
        sign_b = twiddle[4];
      end else begin
        sign_a = reference_signs[2*position[4:0]] ^ position[5];
        sign_b = reference_signs[2*position[4:0]+1] ^ position[5];
      end
    end

    xcorr_lane u_lane (
      .sample(window[position] ^ {24{position[0]}}),
      .sign_a(sign_a),
      .sign_b(sign_b),
      .part_i(part_i[lane]),
      .part_q(part_q[lane])
    );
  end

  // ADDER TREE

  logic [2:0] stage_valid;           // after level 1, after level 3, accumulated
  logic [1:0] stage_first;
  logic [1:0] stage_last;
  logic       tree_clk;

  clock_gate u_tree_gate (
    .clk        (clk),
    .enable     (lane_valid || stage_valid[0] || stage_valid[1]),
    .scan_enable(scan_enable),
    .gated_clk  (tree_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= lane_valid;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1] && stage_last[1];
    end
  end

  always_ff @(posedge tree_clk) begin
    stage_first <= {stage_first[0], lane_first};
    stage_last <= {stage_last[0], lane_last};
  end

  logic signed [13:0] level1_i [LANES/2];
  logic signed [13:0] level1_q [LANES/2];
  logic signed [14:0] level2_i [LANES/4];
  logic signed [14:0] level2_q [LANES/4];
  logic signed [15:0] level3_i [LANES/8];
  logic signed [15:0] level3_q [LANES/8];
  logic signed [16:0] total_i;
  logic signed [16:0] total_q;

  always_ff @(posedge tree_clk) begin
    for (int node = 0; node < LANES / 2; node++) begin
      level1_i[node] <= part_i[2*node] + part_i[2*node+1];
      level1_q[node] <= part_q[2*node] + part_q[2*node+1];
    end
  end

  always_comb begin
    for (int node = 0; node < LANES / 4; node++) begin
      level2_i[node] = level1_i[2*node] + level1_i[2*node+1];
      level2_q[node] = level1_q[2*node] + level1_q[2*node+1];
    end
  end

  always_ff @(posedge tree_clk) begin
    for (int node = 0; node < LANES / 8; node++) begin
      level3_i[node] <= level2_i[2*node] + level2_i[2*node+1];
      level3_q[node] <= level2_q[2*node] + level2_q[2*node+1];
    end
  end

  if (LANES == 16) begin : g_level4
    assign total_i = level3_i[0] + level3_i[1];
    assign total_q = level3_q[0] + level3_q[1];
  end else begin : g_level3
    assign total_i = 17'(level3_i[0]);
    assign total_q = 17'(level3_q[0]);
  end

  // ACCUMULATOR

  always_ff @(posedge tree_clk) begin
    if (stage_valid[1]) begin
      if (stage_first[1]) begin
        sum_i <= 19'(total_i);
        sum_q <= 19'(total_q);
      end else begin
        sum_i <= sum_i + 19'(total_i);
        sum_q <= sum_q + 19'(total_q);
      end
    end
  end

  assign sum_valid = stage_valid[2];

endmodule
