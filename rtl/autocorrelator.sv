// Delayed autocorrelator of 32 streams with its lag memories and packet detector.
module autocorrelator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        fifo_valid,
  input  logic [23:0] fifo_data,
  input  logic [4:0]  fifo_tag,
  input  logic [3:0]  fifo_missed,
  output logic        fifo_take,

  input  logic [31:0] stream_enable,
  input  logic [7:0]  threshold_high,
  input  logic [7:0]  threshold_low,
  input  logic [7:0]  plateau_length,
  input  logic [15:0] holdoff,

  output logic        live_valid,
  output logic [4:0]  live_stream,
  output logic [23:0] live_sample,
  output logic [23:0] live_count,
  output logic [23:0] live_oldest,
  output logic        live_follows,

  output logic        flag_valid,
  output logic [4:0]  flag_stream,
  output logic [23:0] flag_count,
  output logic [23:0] flag_p_i,
  output logic [23:0] flag_p_q,
  output logic        flag_history_complete,
  output logic        event_flag
);

  localparam int STREAMS = 32;
  localparam logic [2:0] LAUNCH_PHASE = 3'd4;
  localparam logic [7:0] SUMS_BASE = 8'd224;
  localparam int HISTORY = 64;
  localparam logic signed [25:0] SUM_MAX = 26'sd8388607;
  localparam logic signed [25:0] SUM_MIN = -26'sd8388608;

  // FRAME AND STAGES
  // One sample is launched per 5-cycle frame. stage[k] marks the cycle k after launch, and
  // the lag memories are read at stages 0 and 3 and written at stages 2 and 9.
  logic [2:0] phase;
  logic [9:0] stage;
  logic       launch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      stage <= '0;
    end
    else begin
      phase <= (phase == LAUNCH_PHASE) ? 3'd0 : phase + 3'd1;
      stage <= {stage[8:0], launch};
    end
  end

  // WORKING SETTINGS
  // The launch decision reads stream_enable as it stands, and the detector settings of that
  // cycle are copied at the end of every launch phase. The copy waits one more frame in a
  // second register, so a sample meets the thresholds that stood when it was launched.
  logic        settings_clk;
  logic [39:0] launch_detect;
  logic [39:0] detect_settings;
  logic [7:0]  detect_high;
  logic [7:0]  detect_low;
  logic [7:0]  detect_plateau;
  logic [15:0] detect_holdoff;

  clock_gate settings_gate (
    .clk         (clk),
    .enable      (!rst_n || phase == LAUNCH_PHASE),
    .scan_enable (scan_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    launch_detect <= {threshold_high, threshold_low, plateau_length, holdoff};
    detect_settings <= rst_n ? launch_detect : {threshold_high, threshold_low, plateau_length, holdoff};
  end

  assign {detect_high, detect_low, detect_plateau, detect_holdoff} = detect_settings;

  // LAUNCH
  // A sample of a disabled stream takes a frame like any other, but only its stream's count
  // advances, so the count stays exact while the stream is off. A sample of the stream
  // launched in the previous frame waits one frame, because that stream's sums are written
  // back only at stage 9.
  logic       head_enabled;
  logic       last_launch;
  logic [4:0] last_stream;

  assign head_enabled = stream_enable[fifo_tag];
  assign launch = fifo_valid && phase == LAUNCH_PHASE && !(last_launch && fifo_tag == last_stream);
  assign fifo_take = launch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_launch <= 1'b0;
      last_stream <= '0;
    end
    else if (phase == LAUNCH_PHASE) begin
      last_launch <= launch;
      if (launch)
        last_stream <= fifo_tag;
    end
  end

  // STREAM POINTERS
  // pointer counts the processed samples modulo 64 and so names the slot written next. fill
  // counts the halves of the history written since reset (0, 1, or 2 for full), which stands
  // in for clearing the lag memories.
  logic [5:0] pointer [STREAMS];
  logic [1:0] fill [STREAMS];
  logic [5:0] head_pointer;
  logic [1:0] head_fill;
  logic [4:0] head_slot;
  logic [2:0] head_word;
  logic [2:0] head_lane;

  assign head_pointer = pointer[fifo_tag];
  assign head_fill = fill[fifo_tag];
  assign head_slot = head_pointer[4:0];
  assign head_word = 3'(head_slot / 5'd5);
  assign head_lane = 3'(head_slot % 5'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        pointer[s] <= '0;
        fill[s] <= '0;
      end
    end
    else if (launch && head_enabled) begin
      pointer[fifo_tag] <= head_pointer + 6'd1;
      if (head_slot == 5'd31 && head_fill != 2'd2)
        fill[fifo_tag] <= head_fill + 2'd1;
    end
  end

  // SEEN STREAMS
  // A stream launched since reset has a valid count in its sums word.
  logic [31:0] seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      seen <= '0;
    else if (launch)
      seen[fifo_tag] <= 1'b1;
  end

  // LAUNCH REGISTERS
  logic        take_clk;
  logic [4:0]  take_stream;
  logic [23:0] take_sample;
  logic [3:0]  take_missed;
  logic        take_process;   // enabled, so not a count-only frame
  logic        take_seen;
  logic [7:0]  take_address;
  logic [2:0]  take_lane;
  logic [5:0]  take_pointer;
  logic [1:0]  take_fill;

  clock_gate take_gate (.clk(clk), .enable(launch), .scan_enable(scan_enable), .gated_clk(take_clk));

  always_ff @(posedge take_clk) begin
    take_stream <= fifo_tag;
    take_sample <= fifo_data;
    take_missed <= fifo_missed;
    take_process <= head_enabled;
    take_seen <= seen[fifo_tag];
    take_address <= {fifo_tag, 3'b000} - {3'b000, fifo_tag} + {5'b00000, head_word};
    take_lane <= head_lane;
    take_pointer <= head_pointer;
    take_fill <= head_fill;
  end

  // LAG MEMORIES
  logic         ram0_enable;
  logic         ram0_write;
  logic [7:0]   ram0_address;
  logic [127:0] ram0_write_data;
  logic [127:0] ram0_read_data;
  logic         ram1_enable;
  logic         ram1_write;
  logic [7:0]   ram1_address;
  logic [127:0] ram1_write_data;
  logic [127:0] ram1_read_data;

  sram_256x128 lag_ram0 (
    .clk        (clk),
    .scan_enable (scan_enable),
    .enable     (ram0_enable),
    .write      (ram0_write),
    .address    (ram0_address),
    .write_data (ram0_write_data),
    .read_data  (ram0_read_data)
  );

  sram_256x128 lag_ram1 (
    .clk        (clk),
    .scan_enable (scan_enable),
    .enable     (ram1_enable),
    .write      (ram1_write),
    .address    (ram1_address),
    .write_data (ram1_write_data),
    .read_data  (ram1_read_data)
  );

  // HISTORY WORDS
  // The slot of sample n holds r(n-64) until it is overwritten, and the slot 32 further on,
  // in the other memory, holds r(n-32).
  logic         history_clk;
  logic [119:0] history_word;
  logic [23:0]  history_recent;
  logic         take_half;
  logic [127:0] own_read_data;
  logic [127:0] other_read_data;
  logic [23:0]  recent;
  logic [23:0]  oldest;
  logic [119:0] history_update;

  assign take_half = take_pointer[5];
  assign own_read_data = take_half ? ram1_read_data : ram0_read_data;
  assign other_read_data = take_half ? ram0_read_data : ram1_read_data;

  clock_gate history_gate (.clk(clk), .enable(stage[1]), .scan_enable(scan_enable), .gated_clk(history_clk));

  always_ff @(posedge history_clk) begin
    history_word <= own_read_data[119:0];
    history_recent <= other_read_data[24 * take_lane +: 24];
  end

  assign recent = (take_fill != 2'd0) ? history_recent : 24'd0;
  assign oldest = (take_fill == 2'd2) ? history_word[24 * take_lane +: 24] : 24'd0;

  // The lane is picked by comparison, not by a variable part-select, because the simulator
  // misreads the negative part-select base that synthesis writes out for one.
  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      if (take_lane == 3'(lane))
        history_update[24 * lane +: 24] = take_sample;
      else
        history_update[24 * lane +: 24] = history_word[24 * lane +: 24];
    end
  end

  // SUMS WORDS
  // lag_ram0 holds P and R. lag_ram1 holds the saved P, the count of the stream's last
  // processed sample, the length of its unbroken run of counts, and the detector.
  logic        sums_clk;
  logic        take_started;
  logic [23:0] take_step;
  logic        state_process;
  logic [23:0] sum_p_i;
  logic [23:0] sum_p_q;
  logic [23:0] sum_r;
  logic [47:0] sum_saved;
  logic [6:0]  sum_unbroken;
  logic [7:0]  sum_run;
  logic        sum_armed;
  logic        sum_dip;
  logic [15:0] sum_holdoff;
  logic [4:0]  state_stream;
  logic [71:0] started_ram0;
  logic [47:0] started_saved;
  logic [32:0] started_detector;

  assign take_started = take_fill != 2'd0 || take_pointer != 6'd0;
  assign take_step = 24'(take_missed) + 24'd1;
  assign started_ram0 = take_started ? ram0_read_data[71:0] : '0;
  assign started_saved = take_started ? ram1_read_data[47:0] : '0;
  assign started_detector = take_started ? ram1_read_data[104:72] : '0;

  clock_gate sums_gate (.clk(clk), .enable(stage[4]), .scan_enable(scan_enable), .gated_clk(sums_clk));

  always_ff @(posedge sums_clk) begin
    {sum_r, sum_p_q, sum_p_i} <= started_ram0;
    {sum_dip, sum_holdoff, sum_armed, sum_run, sum_unbroken} <= started_detector;
    sum_saved <= started_saved;
    live_follows <= take_seen && take_missed == 4'd0 && ram1_read_data[78:72] != 7'd0;
    state_stream <= take_stream;
    live_count <= take_seen ? ram1_read_data[71:48] + take_step : 24'(take_missed);
    state_process <= take_process;
    live_sample <= take_sample;
    live_oldest <= oldest;
  end

  assign live_stream = state_stream;

  // MEMORY PORTS
  logic [71:0]  sums_ram0_word;
  logic [104:0] sums_ram1_word;

  always_comb begin
    ram0_enable = 1'b0;
    ram0_write = 1'b0;
    ram0_address = take_address;
    ram0_write_data = {8'd0, history_update};
    ram1_enable = 1'b0;
    ram1_write = 1'b0;
    ram1_address = take_address;
    ram1_write_data = {8'd0, history_update};

    if (stage[0]) begin
      ram0_enable = 1'b1;
      ram1_enable = 1'b1;
    end
    else if (stage[2]) begin
      ram0_enable = take_process && !take_half;
      ram0_write = take_process && !take_half;
      ram1_enable = take_process && take_half;
      ram1_write = take_process && take_half;
    end
    else if (stage[3]) begin
      ram0_enable = 1'b1;
      ram1_enable = 1'b1;
      ram0_address = SUMS_BASE + {3'b000, take_stream};
      ram1_address = SUMS_BASE + {3'b000, take_stream};
    end
    else if (stage[9]) begin
      ram0_enable = state_process;
      ram0_write = state_process;
      ram1_enable = 1'b1;
      ram1_write = 1'b1;
      ram0_address = SUMS_BASE + {3'b000, state_stream};
      ram1_address = SUMS_BASE + {3'b000, state_stream};
      ram0_write_data = {56'd0, sums_ram0_word};
      ram1_write_data = {23'd0, sums_ram1_word};
    end
  end

  // PRODUCTS
  // One product unit serves three pairs: the energies of r(n) and r(n-32) at stage 2,
  // r(n) with r(n-32) at stage 3, and r(n-32) with r(n-64) at stage 4.
  logic               product_clk;
  logic signed [19:0] product_real;
  logic signed [19:0] product_imag;

  clock_gate product_gate (
    .clk         (clk),
    .enable      (stage[2] || stage[3] || stage[4]),
    .scan_enable (scan_enable),
    .gated_clk   (product_clk)
  );

  autocorr_product product (
    .clk       (product_clk),
    .energy    (stage[2]),
    .x         (stage[4] ? recent : take_sample),
    .y         (stage[4] ? oldest : recent),
    .real_part (product_real),
    .imag_part (product_imag)
  );

  logic               energy_clk;
  logic signed [19:0] energy_new;
  logic signed [19:0] energy_old;
  logic signed [19:0] new_i;
  logic signed [19:0] new_q;
  logic signed [19:0] old_i;
  logic signed [19:0] old_q;

  clock_gate energy_gate (.clk(clk), .enable(stage[3]), .scan_enable(scan_enable), .gated_clk(energy_clk));

  always_ff @(posedge energy_clk) begin
    energy_new <= product_real;
    energy_old <= product_imag;
  end

  always_ff @(posedge sums_clk) begin
    new_i <= product_real;
    new_q <= product_imag;
  end

  // POWER SUM
  // R is clamped at zero as well as at full scale, because after a full-scale clamp the
  // window sum would otherwise end one below zero.
  logic               update_clk;
  logic signed [25:0] r_total;
  logic [23:0]        r;

  assign r_total = 26'($signed(sum_r)) + 26'(energy_new) - 26'(energy_old);

  clock_gate update_gate (.clk(clk), .enable(stage[5]), .scan_enable(scan_enable), .gated_clk(update_clk));

  always_ff @(posedge update_clk) begin
    old_i <= product_real;
    old_q <= product_imag;
    r <= (r_total > SUM_MAX) ? 24'h7fffff : (r_total < 26'sd0) ? 24'd0 : r_total[23:0];
  end

  // CORRELATION SUM AND THRESHOLDS
  // One multiplier forms the high threshold at stage 6 and the low one at stage 7.
  logic               correlation_clk;
  logic               metric_clk;
  logic signed [25:0] p_i_total;
  logic signed [25:0] p_q_total;
  logic signed [23:0] p_i;
  logic signed [23:0] p_q;
  logic [31:0]        level_product;
  logic [23:0]        high_level;
  logic [23:0]        low_level;
  logic [24:0]        metric;
  logic [23:0]        p_i_magnitude;
  logic [23:0]        p_q_magnitude;
  logic [24:0]        magnitude_difference;
  logic               i_larger;
  logic               q_larger;
  logic               turned_i;
  logic               turned_q;
  logic               turned;

  assign p_i_total = 26'($signed(sum_p_i)) + 26'(new_i) - 26'(old_i);
  assign p_q_total = 26'($signed(sum_p_q)) + 26'(new_q) - 26'(old_q);
  assign level_product = 32'(stage[6] ? detect_high : detect_low) * 32'(r) + 32'd128;

  clock_gate correlation_gate (.clk(clk), .enable(stage[6]), .scan_enable(scan_enable), .gated_clk(correlation_clk));

  always_ff @(posedge correlation_clk) begin
    p_i <= (p_i_total > SUM_MAX) ? 24'h7fffff : (p_i_total < SUM_MIN) ? 24'h800000 : p_i_total[23:0];
    p_q <= (p_q_total > SUM_MAX) ? 24'h7fffff : (p_q_total < SUM_MIN) ? 24'h800000 : p_q_total[23:0];
    high_level <= level_product[31:8];
  end

  assign p_i_magnitude = p_i[23] ? 24'(-p_i) : p_i;
  assign p_q_magnitude = p_q[23] ? 24'(-p_q) : p_q;

  // TURN OF P
  // The projection of P on the sign pair of the saved P is below zero. A part whose sign
  // differs subtracts its magnitude, so P = 0 and equal magnitudes are no turn.
  assign magnitude_difference = {1'b0, p_i_magnitude} - {1'b0, p_q_magnitude};
  assign q_larger = magnitude_difference[24];
  assign i_larger = !magnitude_difference[24] && magnitude_difference[23:0] != 24'd0;
  assign turned_i = p_i[23] ^ sum_saved[23];
  assign turned_q = p_q[23] ^ sum_saved[47];

  clock_gate metric_gate (.clk(clk), .enable(stage[7]), .scan_enable(scan_enable), .gated_clk(metric_clk));

  always_ff @(posedge metric_clk) begin
    metric <= {1'b0, p_i_magnitude} + {1'b0, p_q_magnitude};
    turned <= (turned_i && turned_q && (p_i != 24'd0 || p_q != 24'd0))
              || (turned_i && i_larger)
              || (turned_q && q_larger);
    low_level <= level_product[31:8];
  end

  // DETECTOR
  logic        state_clk;
  logic [31:0] pending;
  logic        stream_pending;
  logic        above;
  logic [15:0] next_holdoff_count;
  logic        next_armed;
  logic        next_dip;
  logic [7:0]  next_run;
  logic [47:0] next_saved;
  logic        raise;
  logic [15:0] new_holdoff_count;
  logic        new_armed;
  logic        new_dip;
  logic [7:0]  new_run;
  logic [47:0] new_saved;
  logic [6:0]  unbroken;

  assign stream_pending = pending[state_stream];

  // A sample with R = 0 is never above. A full-scale window followed by silence leaves
  // P = (-1, 0) with R = 0, which would otherwise arm the stream on nothing.
  assign above = metric > {1'b0, high_level} && r != 24'd0;

  autocorr_detector detector (
    .pending            (stream_pending),
    .above              (above),
    .below              (metric < {1'b0, low_level}),
    .turned             (turned),
    .plateau_length     (detect_plateau),
    .holdoff            (detect_holdoff),
    .holdoff_count      (sum_holdoff),
    .armed              (sum_armed),
    .dip                (sum_dip),
    .run                (sum_run),
    .sums               ({p_q, p_i}),
    .saved              (sum_saved),
    .next_holdoff_count (next_holdoff_count),
    .next_armed         (next_armed),
    .next_dip           (next_dip),
    .next_run           (next_run),
    .next_saved         (next_saved),
    .flag               (raise)
  );

  clock_gate state_gate (.clk(clk), .enable(stage[8]), .scan_enable(scan_enable), .gated_clk(state_clk));

  always_ff @(posedge state_clk) begin
    new_holdoff_count <= state_process ? next_holdoff_count : sum_holdoff;
    new_armed <= state_process ? next_armed : sum_armed;
    new_dip <= state_process ? next_dip : sum_dip;
    new_run <= state_process ? next_run : sum_run;
    new_saved <= state_process ? next_saved : sum_saved;
  end

  // UNBROKEN HISTORY
  // unbroken counts the samples up to this one whose counts follow without a gap, up to 64.
  // A flag may take a capture slot only when its whole history is unbroken.
  assign unbroken = !state_process ? 7'd0
                  : !live_follows ? 7'd1
                  : (sum_unbroken == 7'(HISTORY)) ? sum_unbroken
                  : sum_unbroken + 7'd1;

  // The flag fields are the sample's own stage registers, which hold until stage 9.
  assign flag_stream = state_stream;
  assign flag_count = live_count;
  assign {flag_p_q, flag_p_i} = sum_saved;
  assign flag_history_complete = unbroken == 7'(HISTORY);

  assign sums_ram0_word = {r, p_q, p_i};
  assign sums_ram1_word = {new_dip, new_holdoff_count, new_armed, new_run, unbroken, live_count, new_saved};

  // PARTNER HOLD-OFF
  // A flag marks the other antenna of its carrier, whose next sample then starts a hold-off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      flag_valid <= 1'b0;
    end
    else begin
      flag_valid <= stage[8] && state_process && raise;
      if (stage[8] && state_process) begin
        pending[state_stream] <= 1'b0;
        if (raise)
          pending[state_stream ^ 5'd16] <= 1'b1;
      end
    end
  end

  assign event_flag = flag_valid;

  // OUTPUT VALID
  always_ff @(posedge clk) begin
    if (!rst_n)
      live_valid <= 1'b0;
    else
      live_valid <= stage[4] && take_process;
  end

endmodule
