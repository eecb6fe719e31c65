// Next detector state of one stream from its metric comparisons.
module autocorr_detector (
  input  logic               pending,          // partner antenna flagged since this stream's last sample
  input  logic               above,
  input  logic               below,
  input  logic               turned,           // P turned against the saved P
  input  logic [7:0]         plateau_length,
  input  logic [15:0]        holdoff,
  input  logic [15:0]        holdoff_count,
  input  logic               armed,
  input  logic               dip,              // metric at or below H since arming
  input  logic [7:0]         run,
  input  logic [47:0]        sums,
  input  logic [47:0]        saved,
  output logic [15:0]        next_holdoff_count,
  output logic               next_armed,
  output logic               next_dip,
  output logic [7:0]         next_run,
  output logic [47:0]        next_saved,
  output logic               flag
);

  localparam logic [7:0] RUN_LIMIT = 8'd255;

  logic [15:0] holdoff_start;
  logic        dipped;

  assign holdoff_start = pending ? holdoff : holdoff_count;

  // A turn counts only once the metric has left the plateau. A P that rotates at full
  // height, as a drifting tone or a phase step makes it, is not the negated repetition.
  assign dipped = dip || !above;

  always_comb begin
    next_holdoff_count = '0;
    next_armed = 1'b0;
    next_dip = 1'b0;
    next_run = '0;
    next_saved = saved;
    flag = 1'b0;

    if (holdoff_start != 16'd0) begin
      next_holdoff_count = holdoff_start - 16'd1;
    end
    else if (armed) begin
      if (below || (turned && dipped)) begin
        flag = 1'b1;
        next_holdoff_count = holdoff;
      end
      else if (run != RUN_LIMIT) begin
        next_armed = 1'b1;
        next_dip = dipped;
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
