// Delayed autocorrelator of 32 streams with its lag memories and packet detector.
module autocorrelator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        fifo_valid,
  input  logic [23:0] fifo_data,
  input  logic [4:0]  fifo_tag,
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

  output logic        flag_valid,
  output logic [4:0]  flag_stream,
  output logic [23:0] flag_count,
  output logic [23:0] flag_p_i,
  output logic [23:0] flag_p_q,
  output logic        event_flag
);

  localparam int STREAMS = 32;
  localparam logic [2:0] LAUNCH_PHASE = 3'd4;
  localparam logic [7:0] SUMS_BASE = 8'd224;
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
  logic [39:0] launch_detect;
  logic [39:0] detect_settings;
  logic [7:0]  detect_high;
  logic [7:0]  detect_low;
  logic [7:0]  detect_plateau;
  logic [15:0] detect_holdoff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_detect <= {threshold_high, threshold_low, plateau_length, holdoff};
      detect_settings <= {threshold_high, threshold_low, plateau_length, holdoff};
    end
    else if (phase == LAUNCH_PHASE) begin
      launch_detect <= {threshold_high, threshold_low, plateau_length, holdoff};
      detect_settings <= launch_detect;
    end
  end

  assign {detect_high, detect_low, detect_plateau, detect_holdoff} = detect_settings;

  // LAUNCH
  // A sample of a disabled stream leaves the FIFO in any cycle. A sample of the stream
  // launched in the previous frame waits one frame, because that stream's sums are written
  // back only at stage 9.
  logic       head_enabled;
  logic       last_launch;
  logic [4:0] last_stream;

  assign head_enabled = stream_enable[fifo_tag];
  assign launch = fifo_valid && head_enabled && phase == LAUNCH_PHASE
                  && !(last_launch && fifo_tag == last_stream);
  assign fifo_take = fifo_valid && (!head_enabled || launch);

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
  // pointer is the sample count modulo 64 and so the slot written next. fill counts the
  // halves of the history written since reset (0, 1, or 2 for full), which stands in for
  // clearing the lag memories.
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
    else if (launch) begin
      pointer[fifo_tag] <= head_pointer + 6'd1;
      if (head_slot == 5'd31 && head_fill != 2'd2)
        fill[fifo_tag] <= head_fill + 2'd1;
    end
  end

  // LAUNCH REGISTERS
  logic        take_clk;
  logic [4:0]  take_stream;
  logic [23:0] take_sample;
  logic [7:0]  take_address;
  logic [2:0]  take_lane;
  logic [5:0]  take_pointer;
  logic [1:0]  take_fill;

  clock_gate take_gate (.clk(clk), .enable(launch), .scan_enable(scan_enable), .gated_clk(take_clk));

  always_ff @(posedge take_clk) begin
    take_stream <= fifo_tag;
    take_sample <= fifo_data;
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
    .enable     (ram0_enable),
    .write      (ram0_write),
    .address    (ram0_address),
    .write_data (ram0_write_data),
    .read_data  (ram0_read_data)
  );

  sram_256x128 lag_ram1 (
    .clk        (clk),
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
  // lag_ram0 holds P and R, lag_ram1 the saved P, the upper count bits and the detector.
  logic        sums_clk;
  logic        take_started;
  logic [23:0] sum_p_i;
  logic [23:0] sum_p_q;
  logic [23:0] sum_r;
  logic [47:0] sum_saved;
  logic [17:0] count_high;
  logic [7:0]  sum_run;
  logic        sum_armed;
  logic [15:0] sum_holdoff;
  logic [4:0]  state_stream;
  logic [5:0]  state_pointer;
  logic [71:0] started_ram0;
  logic [90:0] started_ram1;

  assign take_started = take_fill != 2'd0 || take_pointer != 6'd0;
  assign started_ram0 = take_started ? ram0_read_data[71:0] : '0;
  assign started_ram1 = take_started ? ram1_read_data[90:0] : '0;

  clock_gate sums_gate (.clk(clk), .enable(stage[4]), .scan_enable(scan_enable), .gated_clk(sums_clk));

  always_ff @(posedge sums_clk) begin
    {sum_r, sum_p_q, sum_p_i} <= started_ram0;
    {sum_holdoff, sum_armed, sum_run, count_high, sum_saved} <= started_ram1;
    state_stream <= take_stream;
    state_pointer <= take_pointer;
    live_sample <= take_sample;
    live_oldest <= oldest;
  end

  assign live_stream = state_stream;
  assign live_count = {count_high, state_pointer};

  // MEMORY PORTS
  logic [71:0]  sums_ram0_word;
  logic [90:0]  sums_ram1_word;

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
      ram0_enable = !take_half;
      ram0_write = !take_half;
      ram1_enable = take_half;
      ram1_write = take_half;
    end
    else if (stage[3]) begin
      ram0_enable = 1'b1;
      ram1_enable = 1'b1;
      ram0_address = SUMS_BASE + {3'b000, take_stream};
      ram1_address = SUMS_BASE + {3'b000, take_stream};
    end
    else if (stage[9]) begin
      ram0_enable = 1'b1;
      ram0_write = 1'b1;
      ram1_enable = 1'b1;
      ram1_write = 1'b1;
      ram0_address = SUMS_BASE + {3'b000, state_stream};
      ram1_address = SUMS_BASE + {3'b000, state_stream};
      ram0_write_data = {56'd0, sums_ram0_word};
      ram1_write_data = {37'd0, sums_ram1_word};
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

  clock_gate metric_gate (.clk(clk), .enable(stage[7]), .scan_enable(scan_enable), .gated_clk(metric_clk));

  always_ff @(posedge metric_clk) begin
    metric <= {1'b0, p_i_magnitude} + {1'b0, p_q_magnitude};
    low_level <= level_product[31:8];
  end

  // DETECTOR
  logic        state_clk;
  logic [31:0] pending;
  logic        stream_pending;
  logic [15:0] next_holdoff_count;
  logic        next_armed;
  logic [7:0]  next_run;
  logic [47:0] next_saved;
  logic        raise;
  logic [15:0] new_holdoff_count;
  logic        new_armed;
  logic [7:0]  new_run;
  logic [47:0] new_saved;
  logic [17:0] new_count_high;

  assign stream_pending = pending[state_stream];

  autocorr_detector detector (
    .pending            (stream_pending),
    .above              (metric > {1'b0, high_level}),
    .below              (metric < {1'b0, low_level}),
    .plateau_length     (detect_plateau),
    .holdoff            (detect_holdoff),
    .holdoff_count      (sum_holdoff),
    .armed              (sum_armed),
    .run                (sum_run),
    .sums               ({p_q, p_i}),
    .saved              (sum_saved),
    .next_holdoff_count (next_holdoff_count),
    .next_armed         (next_armed),
    .next_run           (next_run),
    .next_saved         (next_saved),
    .flag               (raise)
  );

  clock_gate state_gate (.clk(clk), .enable(stage[8]), .scan_enable(scan_enable), .gated_clk(state_clk));

  always_ff @(posedge state_clk) begin
    new_holdoff_count <= next_holdoff_count;
    new_armed <= next_armed;
    new_run <= next_run;
    new_saved <= next_saved;
    new_count_high <= count_high + 18'(state_pointer == 6'd63);
  end

  // The flag fields are the sample's own stage registers, which hold until stage 9.
  assign flag_stream = state_stream;
  assign flag_count = live_count;
  assign {flag_p_q, flag_p_i} = sum_saved;

  assign sums_ram0_word = {r, p_q, p_i};
  assign sums_ram1_word = {new_holdoff_count, new_armed, new_run, new_count_high, new_saved};

  // PARTNER HOLD-OFF
  // A flag marks the other antenna of its carrier, whose next sample then starts a hold-off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      flag_valid <= 1'b0;
    end
    else begin
      flag_valid <= stage[8] && raise;
      if (stage[8]) begin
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
      live_valid <= stage[4];
  end

endmodule
