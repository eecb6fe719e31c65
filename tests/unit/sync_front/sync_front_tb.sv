// Unit bench of sample intake, autocorrelator and capture against the model's vectors.
module sync_front_tb;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic port_rst_n = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // DUT SIGNALS
  logic        sample_valid = 1'b0;
  logic [23:0] sample_data = '0;
  logic [4:0]  sample_tag = '0;
  logic        fifo_valid;
  logic [23:0] fifo_data;
  logic [4:0]  fifo_tag;
  logic [3:0]  fifo_missed;
  logic        fifo_take;
  logic        event_sample_dropped;

  logic [31:0] stream_enable = '1;
  logic [7:0]  threshold_high = '0;
  logic [7:0]  threshold_low = '0;
  logic [7:0]  plateau_length = '0;
  logic [15:0] holdoff = '0;

  logic        live_valid;
  logic [4:0]  live_stream;
  logic [23:0] live_sample;
  logic [23:0] live_count;
  logic [23:0] live_oldest;
  logic        live_follows;
  logic        flag_valid;
  logic [4:0]  flag_stream;
  logic [23:0] flag_count;
  logic [23:0] flag_p_i;
  logic [23:0] flag_p_q;
  logic        flag_history_complete;
  logic        event_flag;

  logic        slot_ready;
  logic [1:0]  slot_id;
  logic [4:0]  slot_stream;
  logic [23:0] slot_count;
  logic [23:0] slot_p_i;
  logic [23:0] slot_p_q;
  logic        slot_take = 1'b0;
  logic        slot_release = 1'b0;
  logic [1:0]  release_id = '0;
  logic        capture_read = 1'b0;
  logic [1:0]  capture_slot = '0;
  logic [7:0]  capture_index = '0;
  logic        capture_grant;
  logic        capture_valid;
  logic [23:0] capture_sample;
  logic        event_flag_dropped;
  logic        event_capture_aborted;

  sample_intake intake (
    .clk                  (clk),
    .port_rst_n           (port_rst_n),
    .rst_n                (rst_n),
    .sample_valid         (sample_valid),
    .sample_data          (sample_data),
    .sample_tag           (sample_tag),
    .fifo_valid           (fifo_valid),
    .fifo_data            (fifo_data),
    .fifo_tag             (fifo_tag),
    .fifo_missed          (fifo_missed),
    .fifo_take            (fifo_take),
    .event_sample_dropped (event_sample_dropped)
  );

  autocorrelator correlator (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_enable           (1'b0),
    .fifo_valid            (fifo_valid),
    .fifo_data             (fifo_data),
    .fifo_tag              (fifo_tag),
    .fifo_missed           (fifo_missed),
    .fifo_take             (fifo_take),
    .stream_enable         (stream_enable),
    .threshold_high        (threshold_high),
    .threshold_low         (threshold_low),
    .plateau_length        (plateau_length),
    .holdoff               (holdoff),
    .live_valid            (live_valid),
    .live_stream           (live_stream),
    .live_sample           (live_sample),
    .live_count            (live_count),
    .live_oldest           (live_oldest),
    .live_follows          (live_follows),
    .flag_valid            (flag_valid),
    .flag_stream           (flag_stream),
    .flag_count            (flag_count),
    .flag_p_i              (flag_p_i),
    .flag_p_q              (flag_p_q),
    .flag_history_complete (flag_history_complete),
    .event_flag            (event_flag)
  );

  capture slots (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_enable           (1'b0),
    .stream_enable         (stream_enable),
    .live_valid            (live_valid),
    .live_stream           (live_stream),
    .live_sample           (live_sample),
    .live_oldest           (live_oldest),
    .live_follows          (live_follows),
    .flag_valid            (flag_valid),
    .flag_stream           (flag_stream),
    .flag_count            (flag_count),
    .flag_p_i              (flag_p_i),
    .flag_p_q              (flag_p_q),
    .flag_history_complete (flag_history_complete),
    .slot_ready            (slot_ready),
    .slot_id               (slot_id),
    .slot_stream           (slot_stream),
    .slot_count            (slot_count),
    .slot_p_i              (slot_p_i),
    .slot_p_q              (slot_p_q),
    .slot_take             (slot_take),
    .slot_release          (slot_release),
    .release_id            (release_id),
    .capture_read          (capture_read),
    .capture_slot          (capture_slot),
    .capture_index         (capture_index),
    .capture_grant         (capture_grant),
    .capture_valid         (capture_valid),
    .capture_sample        (capture_sample),
    .event_flag_dropped    (event_flag_dropped),
    .event_capture_aborted (event_capture_aborted)
  );

  // VECTORS
  // Each file is a flat list of integers, a fixed number to a record, and every record
  // starts with its section and cycle.
  localparam int STIMULUS_FIELDS = 8;
  localparam int LIVE_FIELDS = 7;
  localparam int SUMS_FIELDS = 6;
  localparam int STATE_FIELDS = 11;
  localparam int HISTORY_FIELDS = 6;
  localparam int FLAG_FIELDS = 7;
  localparam int EVENT_FIELDS = 2;
  localparam int OFFER_FIELDS = 7 + 192;

  int stimulus[$];
  int live_expected[$];
  int sums_expected[$];
  int state_expected[$];
  int history_expected[$];
  int flag_expected[$];
  int drop_expected[$];
  int flag_drop_expected[$];
  int abort_expected[$];
  int offer_expected[$];
  string vectors;
  int errors = 0;

  task automatic load(input string name, ref int values[$]);
    int file;
    int value;
    file = $fopen({vectors, "/", name, ".txt"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s/%s.txt", vectors, name);
      $finish;
    end
    while ($fscanf(file, "%d", value) == 1)
      values.push_back(value);
    $fclose(file);
  endtask

  int errors_by_check[string];

  function automatic void fail(input string check, input string message);
    errors++;
    errors_by_check[check]++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, message);
  endfunction

  // CHECKERS
  int section;
  int cycle;
  int live_next;
  int sums_next;
  int state_next;
  int history_next;
  int flag_next;
  int drop_next;
  int flag_drop_next;
  int abort_next;
  int offer_next;

  // one expected record of a flat list at this cycle, or none
  function automatic bit due(ref int values[$], input int next, input int fields);
    return next * fields < values.size() && values[next * fields] == section
           && values[next * fields + 1] == cycle;
  endfunction

  // sums word of every launch, count-only frames included
  task automatic check_state();
    bit state_write;
    bit expect_state;
    logic [127:0] word;
    logic [127:0] model;
    int base;

    state_write = correlator.lag_ram1.enable && correlator.lag_ram1.write && correlator.lag_ram1.address >= 8'd224;
    expect_state = due(state_expected, state_next, STATE_FIELDS);
    if (state_write != expect_state)
      fail("state", $sformatf("cycle %0d lag_ram1 sums write %0d, model %0d", cycle, state_write, expect_state));
    if (state_write && expect_state) begin
      base = state_next * STATE_FIELDS;
      word = correlator.lag_ram1.write_data;
      model = {23'd0, 1'(state_expected[base + 10]), 16'(state_expected[base + 9]), 1'(state_expected[base + 8]),
               8'(state_expected[base + 7]),
               7'(state_expected[base + 6]), 24'(state_expected[base + 5]), 24'(state_expected[base + 4]),
               24'(state_expected[base + 3])};
      if (correlator.lag_ram1.address != 8'(224 + state_expected[base + 2]) || word != model)
        fail("state", $sformatf("cycle %0d sums word %0d/%0d/%0d/%0d/%0d/%0d/%0d/%012x, model %0d/%0d/%0d/%0d/%0d/%0d/%0d/%012x",
                       cycle, correlator.lag_ram1.address - 8'd224, word[71:48], word[78:72], word[86:79],
                       word[87], word[103:88], word[104], word[47:0], state_expected[base + 2], model[71:48],
                       model[78:72], model[86:79], model[87], model[103:88], model[104], model[47:0]));
    end
    if (expect_state)
      state_next++;
  endtask

  // history writes, from processed samples only
  task automatic check_history();
    bit write_ram0;
    bit write_ram1;
    bit expect_history;
    logic [127:0] word;
    logic [7:0] address;
    int base;
    int lane;

    write_ram0 = correlator.lag_ram0.enable && correlator.lag_ram0.write && correlator.lag_ram0.address < 8'd224;
    write_ram1 = correlator.lag_ram1.enable && correlator.lag_ram1.write && correlator.lag_ram1.address < 8'd224;
    expect_history = due(history_expected, history_next, HISTORY_FIELDS);
    if ((write_ram0 || write_ram1) != expect_history)
      fail("history", $sformatf("cycle %0d history write %0d%0d, model %0d", cycle, write_ram1, write_ram0,
                                expect_history));
    if ((write_ram0 || write_ram1) && expect_history) begin
      base = history_next * HISTORY_FIELDS;
      word = write_ram1 ? correlator.lag_ram1.write_data : correlator.lag_ram0.write_data;
      address = write_ram1 ? correlator.lag_ram1.address : correlator.lag_ram0.address;
      lane = history_expected[base + 4];
      if (write_ram0 == write_ram1 || int'(write_ram1) != history_expected[base + 2]
          || address != 8'(history_expected[base + 3]) || word[24 * lane +: 24] != 24'(history_expected[base + 5]))
        fail("history", $sformatf("cycle %0d history write lag_ram%0d word %0d lane %0d %06x, model lag_ram%0d word %0d %06x",
                                  cycle, write_ram1, address, lane, word[24 * lane +: 24], history_expected[base + 2],
                                  history_expected[base + 3], 24'(history_expected[base + 5])));
    end
    if (expect_history)
      history_next++;
  endtask

  task automatic check_outputs();
    bit expect_live;
    bit expect_sums;
    bit expect_flag;
    bit expect_drop;
    bit expect_flag_drop;
    bit expect_abort;
    bit sums_write;
    int base;

    expect_live = due(live_expected, live_next, LIVE_FIELDS);
    if (live_valid != expect_live)
      fail("live", $sformatf("cycle %0d live_valid %0d, model %0d", cycle, live_valid, expect_live));
    if (live_valid && expect_live) begin
      base = live_next * LIVE_FIELDS;
      if (live_stream != 5'(live_expected[base + 2]) || live_count != 24'(live_expected[base + 3])
          || live_sample != 24'(live_expected[base + 4]) || live_oldest != 24'(live_expected[base + 5])
          || live_follows != 1'(live_expected[base + 6]))
        fail("live", $sformatf("cycle %0d live %0d/%0d/%06x/%06x/%0d, model %0d/%0d/%06x/%06x/%0d", cycle,
                       live_stream, live_count, live_sample, live_oldest, live_follows,
                       live_expected[base + 2], live_expected[base + 3],
                       24'(live_expected[base + 4]), 24'(live_expected[base + 5]), live_expected[base + 6]));
    end
    if (expect_live)
      live_next++;

    sums_write = correlator.lag_ram0.enable && correlator.lag_ram0.write && correlator.lag_ram0.address >= 8'd224;
    expect_sums = due(sums_expected, sums_next, SUMS_FIELDS);
    if (sums_write != expect_sums)
      fail("sums", $sformatf("cycle %0d sums write %0d, model %0d", cycle, sums_write, expect_sums));
    if (sums_write && expect_sums) begin
      base = sums_next * SUMS_FIELDS;
      if (correlator.lag_ram0.address != 8'(224 + sums_expected[base + 2])
          || correlator.lag_ram0.write_data[71:0] != {24'(sums_expected[base + 5]),
                                                       24'(sums_expected[base + 4]),
                                                       24'(sums_expected[base + 3])})
        fail("sums", $sformatf("cycle %0d sums %0d P %0d,%0d R %0d, model %0d P %0d,%0d R %0d", cycle,
                       correlator.lag_ram0.address - 8'd224,
                       $signed(correlator.lag_ram0.write_data[23:0]),
                       $signed(correlator.lag_ram0.write_data[47:24]),
                       correlator.lag_ram0.write_data[71:48],
                       sums_expected[base + 2], sums_expected[base + 3],
                       sums_expected[base + 4], sums_expected[base + 5]));
    end
    if (expect_sums)
      sums_next++;

    expect_flag = due(flag_expected, flag_next, FLAG_FIELDS);
    if (flag_valid != expect_flag || event_flag != flag_valid)
      fail("flag", $sformatf("cycle %0d flag_valid %0d, model %0d", cycle, flag_valid, expect_flag));
    if (flag_valid && expect_flag) begin
      base = flag_next * FLAG_FIELDS;
      if (flag_stream != 5'(flag_expected[base + 2]) || flag_count != 24'(flag_expected[base + 3])
          || flag_p_i != 24'(flag_expected[base + 4]) || flag_p_q != 24'(flag_expected[base + 5])
          || flag_history_complete != 1'(flag_expected[base + 6]))
        fail("flag", $sformatf("cycle %0d flag %0d/%0d/%0d/%0d/%0d, model %0d/%0d/%0d/%0d/%0d", cycle,
                       flag_stream, flag_count, $signed(flag_p_i), $signed(flag_p_q), flag_history_complete,
                       flag_expected[base + 2], flag_expected[base + 3],
                       flag_expected[base + 4], flag_expected[base + 5], flag_expected[base + 6]));
    end
    if (expect_flag)
      flag_next++;

    expect_drop = due(drop_expected, drop_next, EVENT_FIELDS);
    if (event_sample_dropped != expect_drop)
      fail("drop", $sformatf("cycle %0d event_sample_dropped %0d, model %0d", cycle, event_sample_dropped, expect_drop));
    if (expect_drop)
      drop_next++;

    expect_flag_drop = due(flag_drop_expected, flag_drop_next, EVENT_FIELDS);
    if (event_flag_dropped != expect_flag_drop)
      fail("flag_drop", $sformatf("cycle %0d event_flag_dropped %0d, model %0d", cycle, event_flag_dropped, expect_flag_drop));
    if (expect_flag_drop)
      flag_drop_next++;

    expect_abort = due(abort_expected, abort_next, EVENT_FIELDS);
    if (event_capture_aborted != expect_abort)
      fail("abort", $sformatf("cycle %0d event_capture_aborted %0d, model %0d", cycle, event_capture_aborted, expect_abort));
    if (expect_abort)
      abort_next++;
  endtask

  // REFINEMENT STAND-IN
  // Every offered slot is taken at once, read out in full and released a fixed delay after
  // its offer, or never when the delay is negative.
  int read_queue[$];
  int read_base[$];
  int read_index;
  int release_cycle[4];
  int release_delay;
  int pending_index[$];
  int pending_base[$];
  int pending_cycle[$];
  int offers_seen;
  int samples_read;

  task automatic serve_slots();
    int base;
    slot_take = 1'b0;
    slot_release = 1'b0;

    if (slot_ready) begin
      if (!due(offer_expected, offer_next, OFFER_FIELDS)) begin
        fail("offer", $sformatf("cycle %0d unexpected offer of slot %0d", cycle, slot_id));
      end
      else begin
        base = offer_next * OFFER_FIELDS;
        if (slot_id != 2'(offer_expected[base + 2]) || slot_stream != 5'(offer_expected[base + 3])
            || slot_count != 24'(offer_expected[base + 4]) || slot_p_i != 24'(offer_expected[base + 5])
            || slot_p_q != 24'(offer_expected[base + 6]))
          fail("offer", $sformatf("cycle %0d offer %0d/%0d/%0d, model %0d/%0d/%0d", cycle, slot_id, slot_stream,
                         slot_count, offer_expected[base + 2], offer_expected[base + 3],
                         offer_expected[base + 4]));
        read_queue.push_back(int'(slot_id));
        read_base.push_back(base);
        if (release_delay >= 0)
          release_cycle[slot_id] = cycle + release_delay;
        offer_next++;
        offers_seen++;
      end
      slot_take = 1'b1;
    end
    else if (due(offer_expected, offer_next, OFFER_FIELDS)) begin
      fail("offer", $sformatf("cycle %0d missing offer", cycle));
      offer_next++;
    end

    for (int s = 0; s < 4; s++) begin
      if (release_cycle[s] == cycle) begin
        slot_release = 1'b1;
        release_id = 2'(s);
        release_cycle[s] = -1;
      end
    end
  endtask

  task automatic check_reads();
    if (pending_cycle.size() != 0 && pending_cycle[0] == cycle) begin
      if (!capture_valid)
        fail("read", $sformatf("cycle %0d capture_valid missing", cycle));
      else if (capture_sample != 24'(offer_expected[pending_base[0] + 7 + pending_index[0]]))
        fail("read", $sformatf("cycle %0d slot index %0d sample %06x, model %06x", cycle, pending_index[0],
                       capture_sample, 24'(offer_expected[pending_base[0] + 7 + pending_index[0]])));
      samples_read++;
      void'(pending_cycle.pop_front());
      void'(pending_base.pop_front());
      void'(pending_index.pop_front());
    end
    else if (capture_valid) begin
      fail("read", $sformatf("cycle %0d unexpected capture_valid", cycle));
    end
  endtask

  task automatic issue_read();
    capture_read = 1'b0;
    if (read_queue.size() != 0) begin
      capture_read = 1'b1;
      capture_slot = 2'(read_queue[0]);
      capture_index = 8'(read_index);
      #1;
      if (capture_grant) begin
        pending_cycle.push_back(cycle + 2);
        pending_base.push_back(read_base[0]);
        pending_index.push_back(read_index);
        read_index++;
        if (read_index == 192) begin
          read_index = 0;
          void'(read_queue.pop_front());
          void'(read_base.pop_front());
        end
      end
    end
  endtask

  // STIMULUS
  int stimulus_next;
  int end_cycle;
  int reset_length;

  task automatic apply_settings(input int base);
    stream_enable = 32'(stimulus[base + 3]);
    threshold_high = 8'(stimulus[base + 4]);
    threshold_low = 8'(stimulus[base + 5]);
    plateau_length = 8'(stimulus[base + 6]);
    holdoff = 16'(stimulus[base + 7]);
  endtask

  task automatic drive_inputs();
    int base;
    sample_valid = 1'b0;
    while (stimulus_next * STIMULUS_FIELDS < stimulus.size()) begin
      base = stimulus_next * STIMULUS_FIELDS;
      if (stimulus[base] != section || stimulus[base + 1] != cycle)
        break;
      if (stimulus[base + 2] == 0) begin
        sample_valid = 1'b1;
        sample_tag = 5'(stimulus[base + 3]);
        sample_data = 24'(stimulus[base + 4]);
      end
      else if (stimulus[base + 2] == 1) begin
        apply_settings(base);
      end
      stimulus_next++;
    end
  endtask

  // skip the expected records of a section cut short by a reset
  task automatic skip_section(ref int values[$], ref int next, input int fields);
    while (next * fields < values.size() && values[next * fields] == section)
      next++;
  endtask

  task automatic run_section();
    int base;
    // header record: kind 2 with end cycle, reset length and release delay
    base = stimulus_next * STIMULUS_FIELDS;
    end_cycle = stimulus[base + 3];
    reset_length = stimulus[base + 4];
    release_delay = stimulus[base + 5];
    stimulus_next++;
    for (int s = 0; s < 4; s++)
      release_cycle[s] = -1;
    read_queue.delete();
    read_base.delete();
    pending_cycle.delete();
    pending_base.delete();
    pending_index.delete();
    read_index = 0;
    slot_take = 1'b0;
    slot_release = 1'b0;
    capture_read = 1'b0;

    // Samples are offered throughout the reset and must all be refused.
    port_rst_n = 1'b0;
    rst_n = 1'b0;
    for (int k = 0; k < reset_length; k++) begin
      @(negedge clk);
      sample_valid = 1'b1;
      sample_tag = 5'($urandom);
      sample_data = 24'($urandom);
    end

    // settings records before cycle -1 are the reset values of the shadows
    cycle = -2;
    while (stimulus_next * STIMULUS_FIELDS < stimulus.size()
           && stimulus[stimulus_next * STIMULUS_FIELDS] == section
           && stimulus[stimulus_next * STIMULUS_FIELDS + 1] == -2) begin
      apply_settings(stimulus_next * STIMULUS_FIELDS);
      stimulus_next++;
    end

    for (cycle = -1; cycle < end_cycle; cycle++) begin
      @(negedge clk);
      port_rst_n = 1'b1;
      rst_n = cycle >= 0;
      if (cycle >= 0) begin
        check_outputs();
        check_state();
        check_history();
        check_reads();
        serve_slots();
      end
      drive_inputs();
      if (cycle >= 0)
        issue_read();
    end

    if (live_next * LIVE_FIELDS < live_expected.size() && live_expected[live_next * LIVE_FIELDS] == section)
      fail("live", "live samples left over");
    skip_section(live_expected, live_next, LIVE_FIELDS);
    skip_section(sums_expected, sums_next, SUMS_FIELDS);
    skip_section(state_expected, state_next, STATE_FIELDS);
    skip_section(history_expected, history_next, HISTORY_FIELDS);
    skip_section(flag_expected, flag_next, FLAG_FIELDS);
    skip_section(drop_expected, drop_next, EVENT_FIELDS);
    skip_section(flag_drop_expected, flag_drop_next, EVENT_FIELDS);
    skip_section(abort_expected, abort_next, EVENT_FIELDS);
    skip_section(offer_expected, offer_next, OFFER_FIELDS);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/autocorr/vectors";
    load("stimulus", stimulus);
    load("live", live_expected);
    load("sums", sums_expected);
    load("state", state_expected);
    load("history", history_expected);
    load("flag", flag_expected);
    load("drop", drop_expected);
    load("flag_drop", flag_drop_expected);
    load("abort", abort_expected);
    load("offer", offer_expected);

    section = 0;
    while (stimulus_next * STIMULUS_FIELDS < stimulus.size()) begin
      section = stimulus[stimulus_next * STIMULUS_FIELDS];
      run_section();
      $display("section %0d done: %0d live, %0d flags, %0d offers, %0d aborts, %0d samples read, %0d errors",
               section, live_next, flag_next, offers_seen, abort_next, samples_read, errors);
    end

    if (live_next * LIVE_FIELDS != live_expected.size() || flag_next * FLAG_FIELDS != flag_expected.size()
        || offer_next * OFFER_FIELDS != offer_expected.size() || abort_next * EVENT_FIELDS != abort_expected.size()
        || state_next * STATE_FIELDS != state_expected.size() || history_next * HISTORY_FIELDS != history_expected.size())
      fail("end", "expected records not reached");
    foreach (errors_by_check[check])
      $display("errors in %s: %0d", check, errors_by_check[check]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
