// Unit testbench of the polar decoder and format port, checked word by word against the model.
`timescale 1ns / 1ps
module polar_tb;

  localparam int RECORD = 18;
  localparam int MAX_CASES = 64;
  localparam int WATCHDOG = 200000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic port_rst_n = 1'b0;
  int   cycle = 0;

  always #0.4545 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic         rr_request = 1'b0;
  logic         rr_write = 1'b0;
  logic [5:0]   rr_address = '0;
  logic [255:0] rr_write_data = '0;
  logic         rr_grant;
  logic [255:0] rr_read_data;
  logic         region_valid = 1'b0;
  logic         region_id = 1'b0;
  logic [4:0]   region_tag = '0;
  logic         region_enough_llrs = 1'b0;
  logic         region_accept;
  logic         region_release;
  logic         release_region;
  logic         header_waiting;
  logic         event_header;
  logic         event_crc_fail;
  logic         result_valid;
  logic [95:0]  result_word;
  logic         result_ready;
  logic         format_valid;
  logic [95:0]  format_data;
  logic         format_ready = 1'b1;

  polar_decoder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (1'b0),
    .rr_request     (rr_request),
    .rr_write       (rr_write),
    .rr_address     (rr_address),
    .rr_write_data  (rr_write_data),
    .rr_grant       (rr_grant),
    .rr_read_data   (rr_read_data),
    .region_valid   (region_valid),
    .region_id      (region_id),
    .region_tag         (region_tag),
    .region_enough_llrs (region_enough_llrs),
    .region_accept      (region_accept),
    .region_release     (region_release),
    .release_region     (release_region),
    .header_waiting     (header_waiting),
    .event_header       (event_header),
    .event_crc_fail     (event_crc_fail),
    .result_valid       (result_valid),
    .result_word        (result_word),
    .result_ready       (result_ready)
  );

  format_output u_format (
    .clk          (clk),
    .port_rst_n   (port_rst_n),
    .rst_n        (rst_n),
    .result_valid (result_valid),
    .result_word  (result_word),
    .result_ready (result_ready),
    .format_valid (format_valid),
    .format_data  (format_data),
    .format_ready (format_ready)
  );

  // VECTORS
  logic [255:0] vectors [1 + RECORD * MAX_CASES];
  int           cases;
  int           errors = 0;

  function automatic logic [255:0] region_word(int number, int word);
    return vectors[1 + RECORD * number + 1 + word];
  endfunction

  function automatic logic [95:0] expected_word(int number);
    return vectors[1 + RECORD * number + 17][95:0];
  endfunction

  function automatic int expected_latency(int number);
    return int'(vectors[1 + RECORD * number][15:0]);
  endfunction

  // EXPECTED WORDS, IN ORDER OF ACCEPTANCE
  int expected_queue [$];
  int received = 0;
  int first_seen_cycle = -1;
  int crc_failures_expected = 0;
  int headers_counted = 0;
  int crc_failures_counted = 0;
  logic [1:0] region_busy = 2'b00;
  int stall_cycles = 0;
  int denied_cycles = 0;
  int queued_accepts = 0;
  int sparse_offered = 0;              // CRC matches, but too few nonzero channel LLRs
  int waiting_cycles = 0;
  int waiting_run = 0;
  int waiting_run_longest = 0;

  always @(posedge clk) begin
    if (!port_rst_n) begin
      // outputs are judged only after reset
    end else if (format_valid && first_seen_cycle < 0) begin
      first_seen_cycle = cycle + 1;
    end
    if (port_rst_n && format_valid && format_ready) begin
      if (expected_queue.size() == 0) begin
        $display("ERROR: format word %h with none expected at cycle %0d after %0d words", format_data, cycle, received);
        errors++;
      end else begin
        int number;
        number = expected_queue.pop_front();
        if (format_data !== expected_word(number)) begin
          $display("ERROR: case %0d format word %h, model %h", number, format_data, expected_word(number));
          errors++;
        end
        received++;
      end
    end
    if (rst_n && result_valid && !result_ready) begin
      stall_cycles++;
    end
    if (rst_n && rr_request && !rr_grant) begin
      denied_cycles++;
    end
    if (rst_n && event_header) begin
      headers_counted++;
    end
    if (rst_n && event_crc_fail) begin
      crc_failures_counted++;
    end
    if (rst_n && header_waiting) begin
      waiting_cycles++;
      waiting_run++;
      if (waiting_run > waiting_run_longest) begin
        waiting_run_longest = waiting_run;
      end
    end else begin
      waiting_run = 0;
    end
    if (rst_n && region_release) begin
      region_busy[release_region] <= 1'b0;
    end
  end

  // RATE RECOVERY SIDE
  task automatic rr_access(input logic write, input logic [5:0] address, input logic [255:0] data,
                           output logic [255:0] read_data);
    logic granted;
    rr_request = 1'b1;
    rr_write = write;
    rr_address = address;
    rr_write_data = data;
    do begin
      #0.1;
      granted = rr_grant;
      @(negedge clk);
    end while (!granted);
    rr_request = 1'b0;
    read_data = rr_read_data;
  endtask

  // A slot holds the 40-bit region in words 16s to 16s + 7 and the 80-bit one above it.
  task automatic write_region(input int number, input logic region);
    logic [255:0] unused;
    logic [255:0] readback;
    int           check;
    for (int word = 0; word < 16; word++) begin
      rr_access(1'b1, {1'b0, region, 4'(word)}, region_word(number, word), unused);
    end
    check = number % 16;
    rr_access(1'b0, {1'b0, region, 4'(check)}, '0, unused);
    readback = rr_read_data;
    if (readback !== region_word(number, check)) begin
      $display("ERROR: case %0d read back of slot word %0d through the arbiter", number, check);
      errors++;
    end
  endtask

  task automatic offer_region(input int number, input logic region, output int accept_cycle);
    logic accepted;
    region_valid = 1'b1;
    region_id = region;
    region_tag = vectors[1 + RECORD * number][21:17];
    region_enough_llrs = vectors[1 + RECORD * number][22];
    do begin
      #0.1;
      accepted = region_accept;
      @(negedge clk);
    end while (!accepted);
    accept_cycle = cycle;
    region_valid = 1'b0;
    region_enough_llrs = 1'($urandom_range(0, 1));
    if (vectors[1 + RECORD * number][23:22] == 2'b10) begin
      sparse_offered++;
    end
    if (expected_queue.size() > 0) begin
      queued_accepts++;
    end
    expected_queue.push_back(number);
    if (expected_word(number)[81] == 1'b0) begin
      crc_failures_expected++;
    end
  endtask

  task automatic wait_region_free(input logic region);
    while (region_busy[region]) begin
      @(negedge clk);
    end
  endtask

  task automatic feed(input int number);
    int   accept_cycle;
    logic region;
    region = 1'(number % 2);
    wait_region_free(region);
    region_busy[region] = 1'b1;
    write_region(number, region);
    offer_region(number, region, accept_cycle);
  endtask

  // LLR_RAM0 PROBE
  // While one header decodes on an idle decoder the bench keeps a read of an unused word
  // requested, so every cycle the decoder takes llr_ram0 shows as a denied grant.
  localparam logic [5:0] UNUSED_WORD = 6'd63;
  logic probe_on = 1'b0;
  int   probe_denied = 0;
  int   probe_run = 0;
  int   probe_longest = 0;

  always @(posedge clk) begin
    if (probe_on) begin
      if (!rr_grant) begin
        probe_denied++;
        probe_run++;
        if (probe_run > probe_longest) begin
          probe_longest = probe_run;
        end
      end else begin
        probe_run = 0;
      end
    end
  end

  // SEQUENCE
  int  start_cycle;
  int  accept_cycle;
  int  latency;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/decoder/polar_vectors.hex";
    end
    $readmemh(path, vectors);
    cases = int'(vectors[0][31:0]);
    if (cases < 2 || cases > MAX_CASES) begin
      $display("ERROR: %0d cases in %s", cases, path);
      $finish;
    end

    repeat (4) @(negedge clk);
    port_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // one header at a time, decoder idle: word and latency
    for (int number = 0; number < cases; number++) begin
      logic region;
      region = 1'(number % 2);
      wait_region_free(region);
      region_busy[region] = 1'b1;
      write_region(number, region);
      first_seen_cycle = -1;
      offer_region(number, region, accept_cycle);
      probe_denied = 0;
      probe_run = 0;
      probe_longest = 0;
      rr_request = 1'b1;
      rr_write = 1'b0;
      rr_address = UNUSED_WORD;
      probe_on = 1'b1;
      while (first_seen_cycle < 0) begin
        @(negedge clk);
      end
      probe_on = 1'b0;
      rr_request = 1'b0;
      if (probe_denied != int'(vectors[0][47:32]) || probe_longest != int'(vectors[0][55:48])) begin
        $display("ERROR: case %0d took llr_ram0 in %0d cycles, longest run %0d, model %0d and %0d",
                 number, probe_denied, probe_longest, vectors[0][47:32], vectors[0][55:48]);
        errors++;
      end
      latency = first_seen_cycle - accept_cycle;
      if (latency != expected_latency(number)) begin
        $display("ERROR: case %0d latency %0d cycles, model %0d", number, latency, expected_latency(number));
        errors++;
      end
      while (received <= number) begin
        @(negedge clk);
      end
    end
    $display("idle pass: %0d headers, latency %0d cycles, llr_ram0 taken in %0d cycles, longest %0d",
             cases, expected_latency(0), vectors[0][47:32], vectors[0][55:48]);

    // On an idle decoder a header waits only for the start, so header_waiting stays short
    if (waiting_run_longest > 2) begin
      $display("ERROR: header_waiting high for %0d cycles on an idle decoder", waiting_run_longest);
      errors++;
    end
    waiting_run_longest = 0;

    // back to back, regions written during decodes, format_ready random and then held low
    fork
      begin
        for (int number = 0; number < cases; number++) begin
          feed(number);
        end
      end
      begin
        for (int count = 0; count < 8000; count++) begin
          @(negedge clk);
          format_ready = (count > 1500 && count < 3500) ? 1'b0 : 1'($urandom_range(0, 1));
        end
        format_ready = 1'b1;
      end
    join
    while (received < 2 * cases) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);

    if (headers_counted != 2 * cases) begin
      $display("ERROR: %0d header events for %0d headers", headers_counted, 2 * cases);
      errors++;
    end
    if (crc_failures_counted != crc_failures_expected) begin
      $display("ERROR: %0d CRC failure events, model %0d", crc_failures_counted, crc_failures_expected);
      errors++;
    end
    // the stream must have met every corner it is there for
    if (stall_cycles == 0 || denied_cycles == 0 || queued_accepts < cases / 2
        || sparse_offered == 0 || waiting_run_longest < 100) begin
      $display("ERROR: stream left a case untested: %0d stall cycles, %0d denied accesses, %0d queued regions, %0d sparse headers, longest wait %0d cycles",
               stall_cycles, denied_cycles, queued_accepts, sparse_offered, waiting_run_longest);
      errors++;
    end
    $display("stream pass: %0d headers, %0d CRC failures, %0d stall cycles, %0d denied accesses, %0d queued regions",
             cases, crc_failures_expected / 2, stall_cycles, denied_cycles, queued_accepts);
    $display("%0d headers whose CRC matched were offered with too few nonzero LLRs", sparse_offered);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", 2 * cases);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG * 0.909);
    $display("BENCH FAIL: watchdog at cycle %0d, %0d words received", cycle, received);
    $finish;
  end

endmodule

// Every gated clock of the decoder must rise with the bench clock. A gate fed by the inverted
// clock moves its registers half a cycle early, which no word of the zero-delay run shows.
module gated_clock_check (
  input logic gated_clk
);

  always @(posedge gated_clk)
    if (polar_tb.clk !== 1'b1) begin
      $display("ERROR: %m saw its gated clock rise while the clock was low");
      polar_tb.errors++;
    end

endmodule

bind clock_gate gated_clock_check u_gated_clock_check (.gated_clk(gated_clk));
