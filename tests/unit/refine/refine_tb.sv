// Unit bench of the refinement and the sync result FIFO against model results.
module refine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tarland_pkg::*;

  localparam int CASES = 64;
  localparam int SEARCH_CYCLES = LAGS * 64 / LANES;

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic port_rst_n = 1'b0;
  logic rst_n = 1'b0;
  logic standin_rst_n = 1'b0;
  longint cycle = 0;

  always #0.4545 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // SETTINGS

  string test_name;
  int case_count = 40;
  int grant_percent = 100;
  int denial_burst = 0;
  int ready_mode = 1;            // 0 low, 1 high, 2 random
  int ready_percent = 50;
  bit check_search_cycles = 1'b1;

  // DESIGN

  logic        slot_ready;
  logic [1:0]  slot_id;
  logic [4:0]  slot_stream;
  logic [23:0] slot_count;
  logic [23:0] slot_p_i;
  logic [23:0] slot_p_q;
  logic        slot_take;
  logic        slot_release;
  logic [1:0]  release_id;
  logic        capture_read;
  logic [1:0]  capture_slot;
  logic [7:0]  capture_index;
  logic        capture_grant;
  logic        capture_valid;
  logic [23:0] capture_sample;
  logic [63:0] stf_signs;
  logic [31:0] occupied_mask;
  logic        result_valid;
  logic [1:0]  result_slot;
  logic [63:0] result_data;
  logic        event_refinement;
  logic        sync_valid;
  logic [63:0] sync_data;
  logic        sync_ready = 1'b0;
  int          slot_case [4];
  int          cases_loaded = 0;

  capture_standin #(.CASES(CASES)) u_capture (
    .clk           (clk),
    .rst_n         (standin_rst_n),
    .grant_percent (grant_percent),
    .denial_burst  (denial_burst),
    .slot_ready    (slot_ready),
    .slot_id       (slot_id),
    .slot_stream   (slot_stream),
    .slot_count    (slot_count),
    .slot_p_i      (slot_p_i),
    .slot_p_q      (slot_p_q),
    .slot_take     (slot_take),
    .slot_release  (slot_release),
    .release_id    (release_id),
    .capture_read  (capture_read),
    .capture_slot  (capture_slot),
    .capture_index (capture_index),
    .capture_grant (capture_grant),
    .capture_valid (capture_valid),
    .capture_sample(capture_sample),
    .slot_case     (slot_case),
    .cases_loaded  (cases_loaded),
    .case_limit    (case_count)
  );

  refinement u_refinement (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (1'b0),
    .slot_ready      (slot_ready),
    .slot_id         (slot_id),
    .slot_stream     (slot_stream),
    .slot_count      (slot_count),
    .slot_p_i        (slot_p_i),
    .slot_p_q        (slot_p_q),
    .slot_take       (slot_take),
    .capture_read    (capture_read),
    .capture_slot    (capture_slot),
    .capture_index   (capture_index),
    .capture_grant   (capture_grant),
    .capture_valid   (capture_valid),
    .capture_sample  (capture_sample),
    .stf_signs       (stf_signs),
    .occupied_mask   (occupied_mask),
    .result_valid    (result_valid),
    .result_slot     (result_slot),
    .result_data     (result_data),
    .event_refinement(event_refinement)
  );

  sync_output u_sync_output (
    .clk         (clk),
    .port_rst_n  (port_rst_n),
    .rst_n       (rst_n),
    .result_valid(result_valid),
    .result_slot (result_slot),
    .result_data (result_data),
    .sync_valid  (sync_valid),
    .sync_data   (sync_data),
    .sync_ready  (sync_ready),
    .slot_release(slot_release),
    .release_id  (release_id)
  );

  // The settings follow the offered slot's case and are scrambled otherwise, so a
  // refinement that reads them after its start gets a wrong result.
  always_comb begin
    if (slot_ready) begin
      stf_signs = u_capture.meta[slot_case[slot_id]*8+4];
      occupied_mask = u_capture.meta[slot_case[slot_id]*8+5][31:0];
    end else begin
      stf_signs = {2{32'(cycle * 2654435761)}};
      occupied_mask = 32'(cycle * 40503);
    end
  end

  // CHECKS

  int errors = 0;
  int delivered = 0;
  int taken = 0;
  int refinements = 0;
  int expected_queue[$];
  int released_slot[$];
  int searches = 0;
  longint search_cycles_min = 1 << 30;
  longint search_cycles_max = 0;
  longint search_start;
  longint take_cycle;
  longint refinement_cycles_max = 0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [63:0] previous_data;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    if (rst_n && port_rst_n) begin
      if (slot_ready && slot_take) begin
        expected_queue.push_back(slot_case[slot_id]);
        taken++;
        take_cycle = cycle;
      end

      if (result_valid) begin
        if (cycle - take_cycle > refinement_cycles_max)
          refinement_cycles_max = cycle - take_cycle;
      end

      if (event_refinement)
        refinements++;

      if (previous_valid && !previous_ready && (!sync_valid || sync_data != previous_data))
        fail("sync word changed or dropped while sync_ready was low");

      if (sync_valid && sync_ready) begin
        if (expected_queue.size() == 0) begin
          fail($sformatf("unexpected sync word %h", sync_data));
        end else begin
          int number;
          logic [63:0] expected;
          number = expected_queue.pop_front();
          expected = u_capture.meta[number*8+6];
          if (sync_data !== expected)
            fail($sformatf("case %0d: sync word %h, model %h", number, sync_data, expected));
          released_slot.push_back(u_sync_output.sync_slot);
          delivered++;
        end
      end

      if (slot_release) begin
        if (released_slot.size() == 0)
          fail("slot released without a delivered word");
        else if (int'(release_id) != released_slot.pop_front())
          fail($sformatf("slot %0d released out of order", release_id));
      end

      // Timing search from lag 0's first lane cycle to lag 128's last, inclusive.
      if (u_refinement.state == u_refinement.TIMING && u_refinement.lane_valid) begin
        if (u_refinement.lag == 8'd0 && u_refinement.lane_first)
          search_start = cycle;
        if (u_refinement.lag == 8'(LAGS - 1) && u_refinement.lane_last) begin
          searches++;
          search_cycles_min = cycle - search_start + 1 < search_cycles_min ? cycle - search_start + 1 : search_cycles_min;
          search_cycles_max = cycle - search_start + 1 > search_cycles_max ? cycle - search_start + 1 : search_cycles_max;
          if (check_search_cycles && cycle - search_start + 1 != SEARCH_CYCLES)
            fail($sformatf("timing search took %0d cycles, not %0d", cycle - search_start + 1, SEARCH_CYCLES));
        end
      end
    end

    previous_valid = sync_valid;
    previous_ready = sync_ready;
    previous_data = sync_data;
  end

  // STEP TRACE

  bit trace = 1'b0;
  logic [2:0] previous_state = '0;

  always @(posedge clk) begin
    if (trace && rst_n && u_refinement.state != previous_state)
      $display("trace cycle %0d: state %0d", cycle, u_refinement.state);
    if (trace && rst_n && u_refinement.state == u_refinement.TIMING && u_refinement.lane_valid
        && u_refinement.lag == 8'd0 && u_refinement.lane_first)
      $display("trace cycle %0d: lag 0 starts", cycle);
    if (trace && rst_n && u_refinement.state == u_refinement.INTEGER && u_refinement.lane_valid
        && u_refinement.bin == 5'd0 && u_refinement.lane_first)
      $display("trace cycle %0d: bin 0 starts", cycle);
    if (trace && result_valid)
      $display("trace cycle %0d: result", cycle);
    previous_state = u_refinement.state;
  end

  // SYNC READY

  always @(posedge clk) begin
    case (ready_mode)
      0: sync_ready <= 1'b0;
      1: sync_ready <= 1'b1;
      default: sync_ready <= $urandom_range(0, 99) < ready_percent;
    endcase
  end

  // SEQUENCE

  task automatic reset_all();
    port_rst_n <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b0;
    standin_rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    if (sync_valid || slot_release || result_valid)
      fail("outputs active in reset");
    port_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    standin_rst_n <= 1'b1;
    if (sync_valid)
      fail("sync_valid before the logic behind it left reset");
    expected_queue.delete();
    released_slot.delete();
  endtask

  task automatic wait_for_delivery(input int target, input longint limit);
    longint give_up;
    give_up = cycle + limit;
    while (delivered < target && cycle < give_up)
      @(posedge clk);
    if (delivered < target)
      fail($sformatf("watchdog: %0d of %0d results delivered", delivered, target));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    void'($value$plusargs("cases_count=%d", case_count));
    trace = $test$plusargs("trace");

    case (test_name)
      "basic": begin
      end
      "random": begin
        grant_percent = 60;
        ready_mode = 2;
      end
      "starve": begin
        grant_percent = 35;
        denial_burst = 80;
        ready_mode = 2;
        ready_percent = 20;
        check_search_cycles = 1'b0;
      end
      "hold": begin
        ready_mode = 0;
        grant_percent = 80;
      end
      "reset": begin
        grant_percent = 70;
        ready_mode = 2;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    void'($value$plusargs("grant_percent=%d", grant_percent));
    void'($value$plusargs("denial_burst=%d", denial_burst));

    reset_all();

    case (test_name)
      "hold": begin
        // With sync_ready low, four results fill the slots and the refinement then idles.
        repeat (20000) @(posedge clk);
        if (taken != 4 || refinements != 4 || !sync_valid)
          fail($sformatf("%0d slots taken and %0d refined while sync_ready was low", taken, refinements));
        if (u_refinement.state != u_refinement.IDLE || u_sync_output.count != 2'd3)
          fail("refinement busy or FIFO not full while all slots wait");
        ready_mode = 2;
        wait_for_delivery(case_count, 400000);
      end
      "reset": begin
        int loaded_before;
        wait_for_delivery(3, 200000);
        while (u_refinement.state != u_refinement.TIMING)
          @(posedge clk);
        repeat (100) @(posedge clk);
        loaded_before = cases_loaded;
        reset_all();
        delivered = 0;
        wait_for_delivery(case_count - loaded_before, 400000);
      end
      default: wait_for_delivery(case_count, 400000);
    endcase

    repeat (400) @(posedge clk);
    if (expected_queue.size() != 0 || sync_valid)
      fail("results left behind after the last case");
    if (test_name != "reset" && refinements != case_count)
      fail($sformatf("%0d refinement events for %0d cases", refinements, case_count));
    if (searches == 0)
      fail("no timing search was seen");

    $display("FIGURE cycles %0d", cycle);
    $display("refine %s, %0d lanes: %0d results, %0d searches of %0d to %0d cycles (nominal %0d), longest refinement %0d cycles",
             test_name, LANES, delivered, searches, search_cycles_min, search_cycles_max, SEARCH_CYCLES,
             refinement_cycles_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
