// Refinement of one capture slot: fractional offset, integer offset and timing.
module refinement
  import tarland_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        slot_ready,
  input  logic [1:0]  slot_id,
  input  logic [4:0]  slot_stream,
  input  logic [23:0] slot_count,
  input  logic [23:0] slot_p_i,
  input  logic [23:0] slot_p_q,
  output logic        slot_take,

  output logic        capture_read,
  output logic [1:0]  capture_slot,
  output logic [7:0]  capture_index,
  input  logic        capture_grant,
  input  logic        capture_valid,
  input  logic [23:0] capture_sample,

  input  logic [63:0] stf_signs,
  input  logic [31:0] occupied_mask,

  output logic        result_valid,
  output logic [1:0]  result_slot,
  output logic [63:0] result_data,
  output logic        event_refinement
);

  localparam int PHASES = 64 / LANES;
  localparam int PHASE_BITS = $clog2(PHASES);
  localparam int BUFFER_DEPTH = 8;

  typedef enum logic [2:0] {
    IDLE,
    NORMALIZE,
    ROUND,
    VECTOR,
    ANGLE,
    INTEGER,
    TIMING
  } state_t;

  state_t state;

  // SLOT AND SETTINGS

  logic [4:0]  stream;
  logic [23:0] count;
  logic [63:0] signs;
  logic signed [23:0] p_i;
  logic signed [23:0] p_q;
  logic        round_i;
  logic        round_q;

  assign slot_take = slot_ready && state == IDLE;

  // CORDIC

  logic        sample_valid;
  logic [23:0] sample;
  logic [15:0] sample_angle;
  logic [20:0] ramp;               // phase of sample n, 2^21 to a circle
  logic [20:0] step;               // the CORDIC angle in [15:0], the integer offset above it

  logic        cordic_valid;
  logic        cordic_vectoring;
  logic [11:0] cordic_x;
  logic [11:0] cordic_y;
  logic [15:0] cordic_angle;

  cordic u_cordic (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .in_valid     (state == VECTOR || sample_valid),
    .in_vectoring (state == VECTOR),
    .in_x         (state == VECTOR ? p_i[11:0] : sample[23:12]),
    .in_y         (state == VECTOR ? p_q[11:0] : sample[11:0]),
    .in_angle     (sample_angle),
    .out_valid    (cordic_valid),
    .out_vectoring(cordic_vectoring),
    .out_x        (cordic_x),
    .out_y        (cordic_y),
    .out_angle    (cordic_angle)
  );

  // Each returned sample takes the ramp, rounded to 16 bits and negated, as its
  // rotation, so sample n turns by -n * step.
  always_ff @(posedge clk) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= capture_valid;
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      sample <= capture_sample;
      sample_angle <= -(ramp[20:5] + 16'(ramp[4]));
    end
  end

  // SAMPLE BUFFER

  logic        buffer_not_empty;
  logic        buffer_full;
  logic [23:0] buffer_head;
  logic        shift;
  logic [7:0]  shifted;            // samples moved into the window in this step
  logic [8:0]  shift_target;

  refine_sample_buffer u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_enable(scan_enable),
    .push       (cordic_valid && !cordic_vectoring),
    .push_sample({cordic_x, cordic_y}),
    .pop        (shift),
    .not_empty  (buffer_not_empty),
    .full       (buffer_full),
    .head_sample(buffer_head)
  );

  // LANE SCHEDULE

  logic [PHASE_BITS-1:0] phase;
  logic [7:0]            lag;
  logic [4:0]            bin;
  logic                  issue_done;
  logic                  lane_valid;
  logic                  lane_first;
  logic                  lane_last;

  // The DFT uses the upper half of the window, where its 32 samples sit.
  assign lane_first = state == INTEGER ? phase == PHASE_BITS'(PHASES / 2) : phase == '0;
  assign lane_last = phase == PHASE_BITS'(PHASES - 1);

  // The first lag waits for a full buffer. Eight samples ahead cover the read
  // round trip, so later lags find their window in place while reads keep pace.
  logic lag_ready;

  assign lag_ready = 9'(shifted) == 9'd64 + 9'(lag) && (buffer_full || lag != 8'd0);

  always_comb begin
    lane_valid = 1'b0;
    if (state == INTEGER)
      lane_valid = !issue_done && shifted == 8'd32;
    else if (state == TIMING)
      lane_valid = !issue_done && (phase != '0 || lag_ready);
  end

  // A lag's window moves on in the cycle its last phase is issued, and not before.
  always_comb begin
    if (state == INTEGER)
      shift_target = 9'd32;
    else
      shift_target = 9'd64 + 9'(lag) + 9'(lane_valid && lane_last);
  end

  assign shift = buffer_not_empty && 9'(shifted) < shift_target;

  // CORRELATOR

  logic               sum_valid;
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;

  cross_correlator u_correlator (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .shift_valid    (shift),
    .shift_sample   (buffer_head),
    .lane_valid     (lane_valid),
    .lane_phase     (phase),
    .lane_first     (lane_first),
    .lane_last      (lane_last),
    .dft_mode       (state == INTEGER),
    .dft_bin        (bin),
    .reference_signs(signs),
    .sum_valid      (sum_valid),
    .sum_i          (sum_i),
    .sum_q          (sum_q)
  );

  // SEARCHES

  logic              offset_done;
  logic signed [2:0] offset_found;
  logic signed [2:0] offset;
  logic              peak_done;
  logic [7:0]        best_lag;
  logic [18:0]       best_metric;

  refine_offset_search u_offset_search (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (slot_take),
    .occupied_mask(occupied_mask),
    .theta        (step[15:0]),
    .sum_valid    (sum_valid && state == INTEGER),
    .sum_i        (sum_i),
    .sum_q        (sum_q),
    .done         (offset_done),
    .offset       (offset_found)
  );

  refine_peak_search u_peak_search (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (slot_take),
    .sum_valid  (sum_valid && state == TIMING),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .done       (peak_done),
    .best_lag   (best_lag),
    .best_metric(best_metric)
  );

  // CAPTURE READS

  // Reads run at most eight samples past what the window can take, and the
  // window takes every sample at once while it fills, so the buffer never
  // holds more than eight.
  logic       granted;
  logic [7:0] index_next;
  logic [7:0] read_end;
  logic [8:0] read_limit;

  assign granted = capture_read && capture_grant;
  assign index_next = capture_index + 8'(granted);
  assign read_end = state == INTEGER ? 8'd32 : 8'd192;
  assign read_limit = 9'(BUFFER_DEPTH) + (state == INTEGER ? 9'd32 : 9'd64 + 9'(lag));

  // CONTROL

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      capture_read <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      capture_read <= (state == INTEGER || state == TIMING) && index_next != read_end
                      && 9'(index_next) < read_limit;

      case (state)
        IDLE: begin
          if (slot_ready)
            state <= NORMALIZE;
        end

        NORMALIZE: begin
          if (p_i[23:11] == {13{p_i[23]}} && p_q[23:11] == {13{p_q[23]}})
            state <= ROUND;
        end

        ROUND: state <= VECTOR;

        VECTOR: state <= ANGLE;

        ANGLE: begin
          if (cordic_valid) begin
            state <= INTEGER;
            capture_read <= 1'b1;
          end
        end

        INTEGER: begin
          if (offset_done) begin
            state <= TIMING;
            capture_read <= 1'b1;
          end
        end

        TIMING: begin
          if (peak_done) begin
            state <= IDLE;
            result_valid <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // WORKING REGISTERS

  always_ff @(posedge clk) begin
    if (slot_take) begin
      capture_slot <= slot_id;
      stream <= slot_stream;
      count <= slot_count;
      signs <= stf_signs;
      p_i <= slot_p_i;
      p_q <= slot_p_q;
      round_i <= 1'b0;
      round_q <= 1'b0;
    end

    // Shifting one bit a cycle keeps the last bit out for the final round-half-up.
    if (state == NORMALIZE && !(p_i[23:11] == {13{p_i[23]}} && p_q[23:11] == {13{p_q[23]}})) begin
      p_i <= p_i >>> 1;
      p_q <= p_q >>> 1;
      round_i <= p_i[0];
      round_q <= p_q[0];
    end

    if (state == ROUND) begin
      p_i <= 24'(saturate_symmetric(13'(signed'(p_i[11:0])) + 13'(round_i)));
      p_q <= 24'(saturate_symmetric(13'(signed'(p_q[11:0])) + 13'(round_q)));
    end
  end

  function automatic logic signed [11:0] saturate_symmetric(input logic signed [12:0] value);
    if (value > 13'sd2047)
      saturate_symmetric = 12'sd2047;
    else if (value < -13'sd2047)
      saturate_symmetric = -12'sd2047;
    else
      saturate_symmetric = value[11:0];
  endfunction

  always_ff @(posedge clk) begin
    if (state == ANGLE && cordic_valid)
      step <= 21'(signed'(cordic_angle));
    if (state == INTEGER && offset_done) begin
      offset <= offset_found;
      step <= step + {{2{offset_found[2]}}, offset_found, 16'b0};
    end
  end

  // The ramp restarts with each read pass, at capture index 0.
  always_ff @(posedge clk) begin
    if ((state == ANGLE && cordic_valid) || (state == INTEGER && offset_done))
      ramp <= '0;
    else if (capture_valid)
      ramp <= ramp + step;
  end

  always_ff @(posedge clk) begin
    if ((state == ANGLE && cordic_valid) || (state == INTEGER && offset_done)) begin
      capture_index <= '0;
      shifted <= '0;
      lag <= '0;
      bin <= '0;
      phase <= state == ANGLE ? PHASE_BITS'(PHASES / 2) : '0;
      issue_done <= 1'b0;
    end else begin
      capture_index <= index_next;
      shifted <= shifted + 8'(shift);
      if (lane_valid) begin
        if (!lane_last) begin
          phase <= phase + PHASE_BITS'(1);
        end else if (state == INTEGER) begin
          phase <= PHASE_BITS'(PHASES / 2);
          bin <= bin + 5'd1;
          issue_done <= bin == 5'd31;
        end else begin
          phase <= '0;
          lag <= lag + 8'd1;
          issue_done <= lag == 8'(LAGS - 1);
        end
      end
    end
  end

  // RESULT

  // The result is formed from the working registers, which hold it in the cycle of
  // result_valid, because a new slot is taken at the earliest at the end of that cycle.
  logic [23:0] stf_end;
  logic [19:0] metric_rounded;

  assign stf_end = count + 24'(best_lag);
  assign metric_rounded = 20'(best_metric) + 20'd4;
  assign result_slot = capture_slot;
  assign result_data = {stream, stf_end, step[15:0], offset, metric_rounded[18:3]};
  assign event_refinement = result_valid;

endmodule
