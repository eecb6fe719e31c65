// Timing peak search over the correlator's lags.
module refine_peak_search
  import tarland_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               sum_valid,
  input  logic signed [18:0] sum_i,
  input  logic signed [18:0] sum_q,
  output logic               done,
  output logic [7:0]         best_lag,
  output logic [18:0]        best_metric
);

  // METRIC

  logic        metric_valid;
  logic [18:0] metric;             // 64 samples of at most 4094 per part stay below 2^19
  logic [7:0]  lag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      metric_valid <= 1'b0;
    else
      metric_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    if (sum_valid)
      metric <= 19'((sum_i < 0 ? -sum_i : sum_i) + (sum_q < 0 ? -sum_q : sum_q));
  end

  // BEST LAG

  // Only a larger metric replaces the best, so a tie goes to the earlier lag.
  always_ff @(posedge clk) begin
    if (start) begin
      best_metric <= '0;
      best_lag <= '0;
    end else if (metric_valid && metric > best_metric) begin
      best_metric <= metric;
      best_lag <= lag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag <= '0;
      done <= 1'b0;
    end else begin
      done <= metric_valid && lag == 8'(LAGS - 1);
      if (start)
        lag <= '0;
      else if (metric_valid)
        lag <= lag + 8'd1;
    end
  end

endmodule
