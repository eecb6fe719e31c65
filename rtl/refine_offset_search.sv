// Integer offset search: DFT magnitudes against the occupied mask at five shifts.
module refine_offset_search (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic [31:0]         occupied_mask,
  input  logic                sum_valid,
  input  logic signed [18:0]  sum_i,
  input  logic signed [18:0]  sum_q,
  output logic                done,
  output logic signed [2:0]   offset
);

  // MAGNITUDE

  logic        magnitude_valid;
  logic [17:0] magnitude;          // 32 samples of at most 4094 per part stay below 2^18

  always_ff @(posedge clk) begin
    if (!rst_n)
      magnitude_valid <= 1'b0;
    else
      magnitude_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    if (sum_valid)
      magnitude <= 18'((sum_i < 0 ? -sum_i : sum_i) + (sum_q < 0 ? -sum_q : sum_q));
  end

  // MASK CORRELATION

  // Bit t of the rotated mask is mask bit (b + t) mod 32 for bin b, so shift k
  // takes tap -k mod 32.
  logic [31:0] rotated_mask;
  logic [22:0] score [5];          // index k + 2
  logic [4:0]  bin_count;

  always_ff @(posedge clk) begin
    if (start) begin
      rotated_mask <= occupied_mask;
      for (int k = 0; k < 5; k++)
        score[k] <= '0;
    end else if (magnitude_valid) begin
      rotated_mask <= {rotated_mask[0], rotated_mask[31:1]};
      if (rotated_mask[2])
        score[0] <= score[0] + 23'(magnitude);
      if (rotated_mask[1])
        score[1] <= score[1] + 23'(magnitude);
      if (rotated_mask[0])
        score[2] <= score[2] + 23'(magnitude);
      if (rotated_mask[31])
        score[3] <= score[3] + 23'(magnitude);
      if (rotated_mask[30])
        score[4] <= score[4] + 23'(magnitude);
    end
  end

  // SELECTION

  // Candidates are compared one a cycle in the order 0, -1, +1, -2, +2, and only
  // a larger score replaces the best, so a tie goes to the smaller shift.
  logic [2:0]  choice;             // 0 idle, 1 to 5 candidates
  logic [22:0] best_score;
  logic [2:0]  candidate_index;

  always_comb begin
    case (choice)
      3'd2:    candidate_index = 3'd1;
      3'd3:    candidate_index = 3'd3;
      3'd4:    candidate_index = 3'd0;
      3'd5:    candidate_index = 3'd4;
      default: candidate_index = 3'd2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_count <= '0;
      choice <= '0;
      done <= 1'b0;
    end else begin
      done <= choice == 3'd5;
      if (start) begin
        bin_count <= '0;
        choice <= '0;
      end else if (magnitude_valid) begin
        bin_count <= bin_count + 5'd1;
        if (bin_count == 5'd31)
          choice <= 3'd1;
      end else if (choice != 3'd0) begin
        choice <= choice == 3'd5 ? 3'd0 : choice + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choice == 3'd1 || (choice != 3'd0 && score[candidate_index] > best_score)) begin
      best_score <= score[candidate_index];
      offset <= 3'(signed'({1'b0, candidate_index}) - 4'sd2);
    end
  end

endmodule
