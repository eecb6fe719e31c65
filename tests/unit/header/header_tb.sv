// Unit bench of the header front end and rate recovery against model vectors.

module header_tb;

  localparam int MAX_TRANSFERS = 16384;
  localparam int MAX_BLOCKS = 512;

  // SETTINGS
  string vectors;
  int    denial;                   // percent of cycles the decoder holds llr_ram0
  int    accept_max;
  int    decode_max;
  int    watchdog;
  bit    verbose;
  bit    expect_waiting;           // the run must meet a header waiting to start decoding

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic port_rst_n = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #0.4545 clk = !clk;

  always_ff @(posedge clk) begin
    rst_n <= port_rst_n;
    cycle <= cycle + 1;
  end

  // DEVICE
  logic         subcarrier_valid = 1'b0;
  logic [47:0]  subcarrier_data = '0;
  logic         subcarrier_ready;
  logic [4:0]   llr_shift = '0;
  logic         settings_loaded = 1'b0;
  logic         llr_start;
  logic [4:0]   llr_tag;
  logic         llr_valid;
  logic [5:0]   llr_real;
  logic [5:0]   llr_imag;
  logic         llr_last;
  logic         llr_abort;
  logic         llr_ready;
  logic         block_open;
  logic         header_waiting = 1'b0;
  logic         event_descriptor_error;
  logic         event_header_cut;
  logic         rr_request;
  logic         rr_write;
  logic [5:0]   rr_address;
  logic [255:0] rr_write_data;
  logic         rr_grant;
  logic [255:0] rr_read_data;
  logic         region_valid;
  logic         region_id;
  logic [4:0]   region_tag;
  logic         region_enough_llrs;
  logic         region_accept = 1'b0;
  logic         region_release = 1'b0;
  logic         release_region = 1'b0;

  header_intake intake (
    .clk                    (clk),
    .port_rst_n             (port_rst_n),
    .rst_n                  (rst_n),
    .scan_enable            (1'b0),
    .subcarrier_valid       (subcarrier_valid),
    .subcarrier_data        (subcarrier_data),
    .subcarrier_ready       (subcarrier_ready),
    .llr_shift              (llr_shift),
    .settings_loaded        (settings_loaded),
    .llr_start              (llr_start),
    .llr_tag                (llr_tag),
    .llr_valid              (llr_valid),
    .llr_real               (llr_real),
    .llr_imag               (llr_imag),
    .llr_last               (llr_last),
    .llr_abort              (llr_abort),
    .llr_ready              (llr_ready),
    .block_open             (block_open),
    .header_waiting         (header_waiting),
    .event_descriptor_error (event_descriptor_error),
    .event_header_cut       (event_header_cut)
  );

  rate_recovery recovery (
    .clk            (clk),
    .rst_n          (rst_n),
    .llr_start      (llr_start),
    .llr_tag        (llr_tag),
    .llr_valid      (llr_valid),
    .llr_real       (llr_real),
    .llr_imag       (llr_imag),
    .llr_last       (llr_last),
    .llr_abort      (llr_abort),
    .llr_ready      (llr_ready),
    .block_open     (block_open),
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
    .release_region     (release_region)
  );

  // SETTINGS LOAD
  // As in the register file, the flag is cleared by rst_n and set by the first commit load,
  // which comes a random number of cycles after the reset.
  localparam int NONZERO_LLR_MINIMUM = 98;
  int   load_wait = 0;
  logic ready_allowed = 1'b0;
  int   ready_blocked_cycles = 0;
  int   resets_done = 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_loaded <= 1'b0;
      load_wait <= 1 + $urandom % 40;
    end else if (load_wait > 0) begin
      load_wait <= load_wait - 1;
    end else begin
      settings_loaded <= 1'b1;
    end
    ready_allowed <= settings_loaded && rst_n;
  end

  always @(negedge clk) begin
    if (port_rst_n && !ready_allowed && subcarrier_valid) begin
      ready_blocked_cycles++;
    end
    if (subcarrier_ready && !ready_allowed) begin
      fail("subcarrier_ready high before the settings load");
    end
  end

  // VECTORS
  logic [63:0]  transfers [MAX_TRANSFERS];
  logic [255:0] expected [MAX_BLOCKS * 17];
  logic [31:0]  counts [4];
  int           failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // LLR_RAM0 AND ARBITER
  logic [255:0] llr_memory [64];
  logic         decoder_take = 1'b0;
  int           denial_burst = 0;

  assign rr_grant = rr_request && !decoder_take;

  always_ff @(posedge clk) begin
    rr_read_data <= {8{$urandom}};
    if (rr_grant) begin
      if (rr_write) begin
        llr_memory[rr_address] <= rr_write_data;
      end else begin
        rr_read_data <= llr_memory[rr_address];
      end
    end else if (decoder_take) begin
      // the decoder's own access: a read anywhere or a write outside the regions
      if ($urandom % 2 == 0) begin
        rr_read_data <= llr_memory[$urandom % 64];
      end else begin
        llr_memory[32 + $urandom % 32] <= {8{$urandom}};
      end
    end
  end

  always @(negedge clk) begin
    if (denial_burst > 0) begin
      denial_burst--;
      decoder_take <= 1'b1;
    end else if (denial > 0 && $urandom % 1000 == 0) begin
      denial_burst = 20 + $urandom % 80;
      decoder_take <= 1'b1;
    end else begin
      decoder_take <= int'($urandom % 100) < denial;
    end
  end

  // SUBCARRIER DRIVER
  logic offered_last = 1'b0;
  logic accepted = 1'b0;
  int   last_cycles [$];
  int   transfers_accepted = 0;
  int   lasts_accepted = 0;

  always_ff @(posedge clk) begin
    accepted <= subcarrier_valid && subcarrier_ready;
    if (subcarrier_valid && subcarrier_ready) begin
      transfers_accepted <= transfers_accepted + 1;
      if (!rst_n) begin
        fail("transfer accepted while rst_n is low");
      end
      if (offered_last) begin
        last_cycles.push_back(cycle + 1);
        lasts_accepted <= lasts_accepted + 1;
      end
    end
  end

  task automatic idle_bus();
    subcarrier_valid = 1'b0;
    subcarrier_data = {$urandom, $urandom};
    llr_shift = 5'($urandom);
  endtask

  // REGION CHECKER AND DECODER
  int   blocks_checked = 0;
  int   queue_ids [$];
  int   accept_wait = 0;
  int   decode_wait = 0;
  logic region_seen = 1'b0;
  logic handed [2] = '{1'b0, 1'b0};
  logic [255:0] snapshot [2][16];
  int   latency_min = 1 << 30;
  int   latency_max = 0;
  int   descriptor_errors = 0;
  int   cuts = 0;
  int   blocks_started = 0;
  int   waiting_cycles = 0;

  always_ff @(posedge clk) begin
    if (rst_n && event_descriptor_error) begin
      descriptor_errors <= descriptor_errors + 1;
    end
    if (rst_n && event_header_cut) begin
      cuts <= cuts + 1;
    end
    if (rst_n && $isunknown({subcarrier_ready, llr_ready, rr_request, rr_write, rr_address,
                              region_valid, region_id, event_descriptor_error,
                              event_header_cut})) begin
      fail("unknown control output");
    end
    // The pass opens a block only once the one before has been handed over and the decoder
    // holds no header that has not started, except for a block that cuts an open one.
    if (rst_n && llr_start && !llr_abort && (header_waiting || region_valid)) begin
      fail("a block starts while the header before it has not started decoding");
    end
    if (rst_n && llr_start && llr_ready && !llr_abort) begin
      blocks_started <= blocks_started + 1;
    end
    if (rst_n && header_waiting) begin
      waiting_cycles <= waiting_cycles + 1;
    end
    if (rr_grant && rr_write && rr_address < 32 && handed[rr_address[4]]) begin
      fail($sformatf("write to slot %0d while the decoder holds it", rr_address[4]));
    end
  end

  task automatic check_region();
    int base;
    int latency;
    base = 17 * blocks_checked;
    if (blocks_checked >= int'(counts[1])) begin
      fail("region handed over beyond the expected blocks");
      return;
    end
    if (region_tag != expected[base][4:0]) begin
      fail($sformatf("block %0d: tag %0d, expected tag %0d", blocks_checked, region_tag,
                     expected[base][4:0]));
    end
    if (region_enough_llrs !== (expected[base][15:8] >= 8'(NONZERO_LLR_MINIMUM))) begin
      fail($sformatf("block %0d: %0d nonzero LLRs, region_enough_llrs %b", blocks_checked,
                     expected[base][15:8], region_enough_llrs));
    end
    // Both layouts of the slot: the 40-bit region first, then the 80-bit one
    for (int w = 0; w < 16; w++) begin
      if (llr_memory[16 * region_id + w] !== expected[base + 1 + w]) begin
        fail($sformatf("block %0d slot word %0d:\n  got      %064x\n  expected %064x",
                       blocks_checked, w, llr_memory[16 * region_id + w],
                       expected[base + 1 + w]));
      end
    end
    if (last_cycles.size() == 0) begin
      fail("region before its last subcarrier");
    end else begin
      latency = cycle - last_cycles.pop_front();
      if (verbose) begin
        $display("block %0d tag %0d latency %0d", blocks_checked, region_tag, latency);
      end
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
    end
    blocks_checked++;
  endtask

  always @(negedge clk) begin
    region_accept <= 1'b0;
    region_release <= 1'b0;
    if (!rst_n) begin
      queue_ids.delete();
      handed = '{1'b0, 1'b0};
      region_seen = 1'b0;
    end else begin
      if (region_valid && !region_seen) begin
        check_region();
        accept_wait = accept_max == 0 ? 0 : $urandom % (accept_max + 1);
      end
      region_seen = region_valid;

      if (region_valid && accept_wait == 0 && queue_ids.size() < 2) begin
        region_accept <= 1'b1;
        queue_ids.push_back(region_id);
        handed[region_id] = 1'b1;
        for (int w = 0; w < 16; w++) begin
          snapshot[region_id][w] = llr_memory[16 * region_id + w];
        end
        if (queue_ids.size() == 1) begin
          decode_wait = decode_max == 0 ? 0 : $urandom % (decode_max + 1);
        end
        region_seen = 1'b0;
      end else if (accept_wait > 0) begin
        accept_wait--;
      end

      if (queue_ids.size() > 0 && !region_accept) begin
        if (decode_wait == 0) begin
          int id;
          id = queue_ids.pop_front();
          for (int w = 0; w < 16; w++) begin
            if (llr_memory[16 * id + w] !== snapshot[id][w]) begin
              fail($sformatf("slot %0d word %0d changed while held", id, w));
            end
          end
          handed[id] = 1'b0;
          region_release <= 1'b1;
          release_region <= 1'(id);
          if (queue_ids.size() > 0) begin
            decode_wait = decode_max == 0 ? 0 : $urandom % (decode_max + 1);
          end
        end else begin
          decode_wait--;
        end
      end
    end
    header_waiting <= rst_n && queue_ids.size() > 1;
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/header/v1";
    if (!$value$plusargs("denial=%d", denial)) denial = 30;
    if (!$value$plusargs("accept_max=%d", accept_max)) accept_max = 6;
    if (!$value$plusargs("decode_max=%d", decode_max)) decode_max = 500;
    if (!$value$plusargs("watchdog=%d", watchdog)) watchdog = 400000;
    verbose = $test$plusargs("verbose");
    expect_waiting = $test$plusargs("expect_waiting");
    $readmemh({vectors, "/transfers.hex"}, transfers);
    $readmemh({vectors, "/expected.hex"}, expected);
    $readmemh({vectors, "/counts.hex"}, counts);
    for (int i = 0; i < 64; i++) begin
      llr_memory[i] = {8{$urandom}};
    end

    idle_bus();
    repeat (4) @(negedge clk);
    port_rst_n = 1'b1;

    for (int i = 0; i < int'(counts[0]); i++) begin
      logic [63:0] transfer;
      transfer = transfers[i];

      if (transfer[62]) begin
        // reset in mid-header with valid held high, once the regions so far are checked
        idle_bus();
        while (blocks_checked != lasts_accepted || queue_ids.size() != 0) begin
          @(negedge clk);
        end
        port_rst_n = 1'b0;
        @(negedge clk);
        subcarrier_valid = 1'b1;
        subcarrier_data = transfer[47:0];
        llr_shift = transfer[52:48];
        offered_last = transfer[61];
        // The first reset is one edge long, the shortest that the reset synchronizer gives.
        if (resets_done > 0) begin
          repeat (1 + $urandom % 6) @(negedge clk);
        end
        resets_done++;
        port_rst_n = 1'b1;
      end else begin
        for (int g = 0; g < int'(transfer[60:53]); g++) begin
          idle_bus();
          @(negedge clk);
        end
      end

      subcarrier_valid = 1'b1;
      subcarrier_data = transfer[47:0];
      llr_shift = transfer[52:48];
      offered_last = transfer[61];
      do begin
        @(negedge clk);
      end while (!accepted);
      idle_bus();
      offered_last = 1'b0;
    end

    while (blocks_checked < int'(counts[1]) && cycle < watchdog) begin
      @(negedge clk);
    end
    repeat (200) @(negedge clk);

    if (blocks_checked != int'(counts[1])) begin
      fail($sformatf("%0d of %0d blocks handed over", blocks_checked, counts[1]));
    end
    if (descriptor_errors != int'(counts[2])) begin
      fail($sformatf("%0d descriptor errors, expected %0d", descriptor_errors, counts[2]));
    end
    if (cuts != int'(counts[3])) begin
      fail($sformatf("%0d cut headers, expected %0d", cuts, counts[3]));
    end
    if (ready_blocked_cycles == 0) begin
      fail("no transfer was offered before a settings load");
    end
    if (expect_waiting && waiting_cycles == 0) begin
      fail("no header waited to start decoding, so the descriptor gate was not exercised");
    end
    $display("transfers %0d, blocks %0d of %0d started, descriptor errors %0d, cuts %0d, cycles %0d",
             transfers_accepted, blocks_checked, blocks_started, descriptor_errors, cuts, cycle);
    $display("latency from last subcarrier to region_valid: min %0d max %0d cycles",
             latency_min, latency_max);
    $display("cycles with a transfer offered before the settings load: %0d",
             ready_blocked_cycles);
    $display("cycles with a header waiting to start decoding: %0d", waiting_cycles);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", failures);
    end
    $finish;
  end

  always @(posedge clk) begin
    if (cycle > watchdog) begin
      $display("BENCH FAIL (watchdog at cycle %0d)", cycle);
      $finish;
    end
  end

endmodule
