// Next detector state of one stream from its metric comparisons.
module autocorr_detector (
  input  logic               pending,          // partner antenna flagged since this stream's last sample
  input  logic               above,
  input  logic               below,
  input  logic               i_larger,         // |P_I| > |P_Q|
  input  logic               q_larger,         // |P_Q| > |P_I|
  input  logic [7:0]         plateau_length,
  input  logic [15:0]        holdoff,
  input  logic [15:0]        holdoff_count,
  input  logic               armed,
  input  logic [7:0]         run,
  input  logic [47:0]        sums,
  input  logic [47:0]        saved,
  output logic [15:0]        next_holdoff_count,
  output logic               next_armed,
  output logic [7:0]         next_run,
  output logic [47:0]        next_saved,
  output logic               flag
);

  localparam logic [7:0] RUN_LIMIT = 8'd255;

  logic [15:0] holdoff_start;
  logic        turned_i;
  logic        turned_q;
  logic        turned;

  assign holdoff_start = pending ? holdoff : holdoff_count;

  // P against the signs of the saved P, which the negated repetition turns round
  assign turned_i = sums[23] ^ saved[23];
  assign turned_q = sums[47] ^ saved[47];
  assign turned = (turned_i && turned_q) || (turned_i && i_larger) || (turned_q && q_larger);

  always_comb begin
    next_holdoff_count = '0;
    next_armed = 1'b0;
    next_run = '0;
    next_saved = saved;
    flag = 1'b0;

    if (holdoff_start != 16'd0) begin
      next_holdoff_count = holdoff_start - 16'd1;
    end
    else if (armed) begin
      if (below || turned) begin
        flag = 1'b1;
        next_holdoff_count = holdoff;
      end
      else if (run != RUN_LIMIT) begin
        next_armed = 1'b1;
        next_run = run + 8'd1;
      end
    end
    else if (above) begin
      if ({1'b0, run} + 9'd1 >= {1'b0, plateau_length}) begin
        next_armed = 1'b1;
        next_saved = sums;
      end
      else begin
        next_run = run + 8'd1;
      end
    end
  end

endmodule
