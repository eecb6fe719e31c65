// Integer offset search: DFT magnitudes against the occupied mask at seven shifts.
module refine_offset_search (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic [31:0]         occupied_mask,
  input  logic signed [15:0]  theta,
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
  logic [22:0] score [7];          // index k + 2, then -3 and +3
  logic [4:0]  bin_count;

  always_ff @(posedge clk) begin
    if (start) begin
      rotated_mask <= occupied_mask;
      for (int k = 0; k < 7; k++)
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
      if (rotated_mask[3])
        score[5] <= score[5] + 23'(magnitude);
      if (rotated_mask[29])
        score[6] <= score[6] + 23'(magnitude);
    end
  end

  // SELECTION

  // Candidates are compared one a cycle in the order 0, -1, +1, -2, +2, -3, +3, and only
  // a larger score replaces the best, so a tie goes to the earlier shift. A shift of -3 or +3
  // gives a total offset beyond the specified range unless theta has wrapped past half a
  // turn, so each is a candidate only while theta lies within WRAP_MARGIN of half a turn on
  // the side that needs it. Leakage of the sign-quantized DFT can still lift a wrong -3 or +3
  // just above the best, so either must beat the best score by more than a quarter of it.
  localparam int WRAP_MARGIN = 10240;

  logic [2:0]        choice;       // 0 idle, 1 to 7 candidates
  logic [22:0]       best_score;
  logic [2:0]        candidate_index;
  logic signed [2:0] candidate_shift;
  logic              candidate_allowed;
  logic [23:0]       candidate_bar;  // the best score, a quarter higher for -3 and +3

  always_comb begin
    candidate_allowed = 1'b1;
    case (choice)
      3'd2: begin
        candidate_index = 3'd1;
        candidate_shift = -3'sd1;
      end
      3'd3: begin
        candidate_index = 3'd3;
        candidate_shift = 3'sd1;
      end
      3'd4: begin
        candidate_index = 3'd0;
        candidate_shift = -3'sd2;
      end
      3'd5: begin
        candidate_index = 3'd4;
        candidate_shift = 3'sd2;
      end
      3'd6: begin
        candidate_index = 3'd5;
        candidate_shift = -3'sd3;
        candidate_allowed = int'(theta) >= 32768 - WRAP_MARGIN;
      end
      3'd7: begin
        candidate_index = 3'd6;
        candidate_shift = 3'sd3;
        candidate_allowed = int'(theta) < WRAP_MARGIN - 32768;
      end
      default: begin
        candidate_index = 3'd2;
        candidate_shift = 3'sd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_count <= '0;
      choice <= '0;
      done <= 1'b0;
    end else begin
      done <= choice == 3'd7;
      if (start) begin
        bin_count <= '0;
        choice <= '0;
      end else if (magnitude_valid) begin
        bin_count <= bin_count + 5'd1;
        if (bin_count == 5'd31)
          choice <= 3'd1;
      end else if (choice != 3'd0) begin
        choice <= choice == 3'd7 ? 3'd0 : choice + 3'd1;
      end
    end
  end

  always_comb begin
    if (choice == 3'd6 || choice == 3'd7)
      candidate_bar = {1'b0, best_score} + {3'b0, best_score[22:2]};
    else
      candidate_bar = {1'b0, best_score};
  end

  always_ff @(posedge clk) begin
    if (choice == 3'd1 || (choice != 3'd0 && candidate_allowed && {1'b0, score[candidate_index]} > candidate_bar)) begin
      best_score <= score[candidate_index];
      offset <= candidate_shift;
    end
  end

endmodule
