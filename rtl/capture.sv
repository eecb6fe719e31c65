// Four capture slots that record a flagged stream's history and its next 128 samples.
module capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic [31:0] stream_enable,

  input  logic        live_valid,
  input  logic [4:0]  live_stream,
  input  logic [23:0] live_sample,
  input  logic [23:0] live_oldest,
  input  logic        live_follows,

  input  logic        flag_valid,
  input  logic [4:0]  flag_stream,
  input  logic [23:0] flag_count,
  input  logic [23:0] flag_p_i,
  input  logic [23:0] flag_p_q,
  input  logic        flag_history_complete,

  output logic        slot_ready,
  output logic [1:0]  slot_id,
  output logic [4:0]  slot_stream,
  output logic [23:0] slot_count,
  output logic [23:0] slot_p_i,
  output logic [23:0] slot_p_q,
  input  logic        slot_take,
  input  logic        slot_release,
  input  logic [1:0]  release_id,

  input  logic        capture_read,
  input  logic [1:0]  capture_slot,
  input  logic [7:0]  capture_index,
  output logic        capture_grant,
  output logic        capture_valid,
  output logic [23:0] capture_sample,

  output logic        event_flag_dropped,
  output logic        event_capture_aborted
);

  localparam int SLOTS = 4;
  localparam logic [6:0] LAST_WORD = 7'd127;
  localparam logic [10:0] TIMEOUT = 11'd2047;

  typedef enum logic [1:0] {
    FREE,
    CAPTURING,
    FULL,
    TAKEN
  } slot_state_t;

  // SLOT TABLE
  slot_state_t state [SLOTS];
  logic [4:0]  stream [SLOTS];
  logic [23:0] count [SLOTS];
  logic [47:0] saved [SLOTS];
  logic [6:0]  word [SLOTS];
  logic [10:0] idle [SLOTS];
  logic [3:0]  request;
  logic [3:0]  written;

  // ALLOCATION AND OFFER
  logic [3:0] free;
  logic [3:0] full;
  logic [1:0] free_id;
  logic       any_free;
  logic       flag_enabled;
  logic       accept;
  logic       refuse;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free[s] = state[s] == FREE;
      full[s] = state[s] == FULL;
    end
  end

  always_comb begin
    free_id = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (free[s])
        free_id = 2'(s);
    slot_id = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (full[s])
        slot_id = 2'(s);
  end

  assign any_free = free != 4'd0;
  assign flag_enabled = stream_enable[flag_stream];
  assign accept = flag_valid && flag_history_complete && any_free && flag_enabled;
  assign refuse = flag_valid && (!flag_history_complete || (any_free && !flag_enabled));
  assign slot_ready = full != 4'd0;
  assign slot_stream = stream[slot_id];
  assign slot_count = count[slot_id];
  assign {slot_p_q, slot_p_i} = saved[slot_id];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++)
        state[s] <= FREE;
      event_flag_dropped <= 1'b0;
    end
    else begin
      event_flag_dropped <= flag_valid && flag_history_complete && !any_free;
      if (accept)
        state[free_id] <= CAPTURING;
      for (int s = 0; s < SLOTS; s++) begin
        if (abort[s])
          state[s] <= FREE;
        else if (written[s] && closing[s] && state[s] == CAPTURING)
          state[s] <= FULL;
      end
      if (slot_ready && slot_take)
        state[slot_id] <= TAKEN;
      if (slot_release)
        state[release_id] <= FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stream[free_id] <= flag_stream;
      count[free_id] <= flag_count;
      saved[free_id] <= {flag_p_q, flag_p_i};
    end
  end

  // ABORTS
  // A capturing slot is freed when its stream is disabled, when a live sample of its stream
  // follows a gap, or when no live sample of its stream comes for 2,048 cycles. idle counts
  // the cycles since the flag or the last recorded sample. A slot that owes only the write of
  // its last sample is past aborting.
  logic [3:0] live_hit;
  logic [3:0] closing;
  logic [3:0] abort;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      live_hit[s] = live_valid && stream[s] == live_stream;
      closing[s] = request[s] && word[s] == LAST_WORD;
      abort[s] = state[s] == CAPTURING && !closing[s]
                 && (!stream_enable[stream[s]]
                     || (live_hit[s] && !live_follows)
                     || (!live_hit[s] && idle[s] == TIMEOUT));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (accept && free_id == 2'(s))
        idle[s] <= '0;
      else if (state[s] == CAPTURING && live_hit[s])
        idle[s] <= '0;
      else if (state[s] == CAPTURING)
        idle[s] <= idle[s] + 11'd1;
    end
  end

  // Up to four slot aborts and a refused flag can fall in one cycle. They are queued and
  // leave as one pulse a cycle. Every abort needs a flag of its own and flags are at least
  // 5 cycles apart, so the queue never holds more than five.
  logic [2:0] abort_arrivals;
  logic [2:0] abort_total;
  logic [2:0] abort_queue;

  always_comb begin
    abort_arrivals = 3'(refuse);
    for (int s = 0; s < SLOTS; s++)
      abort_arrivals = abort_arrivals + 3'(abort[s]);
  end

  assign abort_total = abort_queue + abort_arrivals;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_queue <= '0;
      event_capture_aborted <= 1'b0;
    end
    else begin
      event_capture_aborted <= abort_total != 3'd0;
      abort_queue <= (abort_total == 3'd0) ? 3'd0 : abort_total - 3'd1;
    end
  end

  // LIVE SAMPLES
  // Sample k after the flag fills word k-1 of the slot: the live sample in the low half and,
  // for the first 64, the history sample it displaced (index k-1) in the high half.
  // The writes take live_sample and live_oldest straight from the autocorrelator's stage
  // registers, which hold them until two cycles after the later write of a memory's two slots.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
      for (int s = 0; s < SLOTS; s++)
        word[s] <= '0;
    end
    else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (accept && free_id == 2'(s))
          word[s] <= '0;
        else if (written[s])
          word[s] <= word[s] + 7'd1;
        if (live_hit[s] && state[s] == CAPTURING && !abort[s])
          request[s] <= 1'b1;
        else if (written[s])
          request[s] <= 1'b0;
      end
    end
  end

  // MEMORY PORTS
  // Each memory writes its lower slot first. A refinement read is granted only in a cycle
  // without a write to that memory. A write that a slot owes when it aborts is still made,
  // so aborts never move the writes of the other slot.
  logic        ram_enable [2];
  logic        ram_write [2];
  logic [7:0]  ram_address [2];
  logic [63:0] ram_write_data [2];
  logic [63:0] ram_read_data [2];
  logic [1:0]  ram_busy;
  logic [6:0]  read_word;
  logic        read_high;

  assign read_high = capture_index < 8'd64;
  assign read_word = read_high ? capture_index[6:0] : 7'(capture_index - 8'd64);
  assign capture_grant = capture_read && !ram_busy[capture_slot[1]];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [1:0] lower;
      logic [1:0] upper;
      lower = 2'(2 * m);
      upper = 2'(2 * m + 1);
      written[lower] = request[lower];
      written[upper] = request[upper] && !request[lower];
      ram_busy[m] = request[lower] || request[upper];
      ram_enable[m] = ram_busy[m] || (capture_read && capture_slot[1] == m[0]);
      ram_write[m] = ram_busy[m];
      ram_address[m] = request[lower] ? {1'b0, word[lower]}
                     : request[upper] ? {1'b1, word[upper]}
                     : {capture_slot[0], read_word};
      ram_write_data[m] = {8'd0, (request[lower] ? word[lower][6] : word[upper][6]) ? 24'd0 : live_oldest,
                           8'd0, live_sample};
    end
  end

  sram_256x64 capture_ram0 (
    .clk        (clk),
    .scan_enable (scan_enable),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0]),
    .read_data  (ram_read_data[0])
  );

  sram_256x64 capture_ram1 (
    .clk        (clk),
    .scan_enable (scan_enable),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1]),
    .read_data  (ram_read_data[1])
  );

  // READ DATA
  logic read_pending;
  logic read_memory;
  logic read_pending_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
    end
    else begin
      read_pending <= capture_grant;
      capture_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_grant) begin
      read_memory <= capture_slot[1];
      read_pending_high <= read_high;
    end
    if (read_pending)
      capture_sample <= read_pending_high ? ram_read_data[read_memory][55:32] : ram_read_data[read_memory][23:0];
  end

endmodule
