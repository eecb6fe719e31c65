// Unit testbench of the register file and its crossings.
`timescale 1ps/1ps

module regs_tb;

  localparam int CORE_HIGH_PS = 455;
  localparam int CORE_LOW_PS = 454;
  localparam int CFG_HALF_PS = 2000;
  localparam int ACCESS_TIMEOUT = 200;        // cfg_clk cycles
  localparam int LOCAL_LATENCY = 2;           // cfg_clk cycles from reg_req to reg_ack
  localparam int CROSSING_LATENCY_MIN = 5;    // commit, clear and status read, both domains up
  localparam int CROSSING_LATENCY_MAX = 6;
  localparam int FIRST_ACCESS_BOUND = 15;     // cfg_clk cycles after a reset pin rises
  localparam int LINK_UP_BOUND = 17;          // a request that meets the commit after a core reset

  // ADDRESSES
  localparam logic [15:0] IDENTITY = 16'h0000;
  localparam logic [15:0] PARAMETERS = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] COMMIT = 16'h000C;
  localparam logic [15:0] CLEAR = 16'h0010;
  localparam logic [15:0] STREAM_ENABLE = 16'h0020;
  localparam logic [15:0] THRESHOLD = 16'h0024;
  localparam logic [15:0] PLATEAU_LENGTH = 16'h0028;
  localparam logic [15:0] HOLDOFF = 16'h002C;
  localparam logic [15:0] STF_SIGNS_LOW = 16'h0030;
  localparam logic [15:0] STF_SIGNS_HIGH = 16'h0034;
  localparam logic [15:0] OCCUPIED_MASK = 16'h0038;
  localparam logic [15:0] LLR_SHIFT = 16'h003C;
  localparam logic [15:0] STICKY = 16'h0040;
  localparam logic [15:0] FLAG_COUNT = 16'h0044;
  localparam logic [15:0] DROPPED_SAMPLE_COUNT = 16'h0054;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_pin = 1'b0;
  logic cfg_rst_pin = 1'b0;
  logic core_port_rst_n;
  logic core_rst_n;
  logic cfg_port_rst_n;
  logic cfg_rst_n;
  int   cfg_phase_ps;

  initial begin
    #(CORE_LOW_PS);
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH_PS);
      core_clk = 1'b0;
      #(CORE_LOW_PS);
    end
  end

  initial begin
    cfg_phase_ps = 100 + $urandom_range(0, 3700);
    #(cfg_phase_ps);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_HALF_PS);
      cfg_clk = 1'b0;
      #(CFG_HALF_PS);
    end
  end

  reset_sync core_reset (
    .clk        (core_clk),
    .rst_in_n   (core_rst_pin),
    .scan_mode  (1'b0),
    .port_rst_n (core_port_rst_n),
    .rst_n      (core_rst_n)
  );

  reset_sync cfg_reset (
    .clk        (cfg_clk),
    .rst_in_n   (cfg_rst_pin),
    .scan_mode  (1'b0),
    .port_rst_n (cfg_port_rst_n),
    .rst_n      (cfg_rst_n)
  );

  // DEVICE UNDER TEST
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [31:0] stream_enable;
  logic [7:0]  threshold_high;
  logic [7:0]  threshold_low;
  logic [7:0]  plateau_length;
  logic [15:0] holdoff;
  logic [63:0] stf_signs;
  logic [31:0] occupied_mask;
  logic [4:0]  llr_shift;
  logic        settings_loaded;
  // Sample dropped, flag, flag dropped, refinement, descriptor error, cut header, header,
  // CRC failure and aborted capture, from bit 0 up.
  logic [8:0]  events = '0;

  register_file dut (
    .cfg_clk                (cfg_clk),
    .cfg_port_rst_n         (cfg_port_rst_n),
    .cfg_rst_n              (cfg_rst_n),
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .reg_req                (reg_req),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata),
    .stream_enable          (stream_enable),
    .threshold_high         (threshold_high),
    .threshold_low          (threshold_low),
    .plateau_length         (plateau_length),
    .holdoff                (holdoff),
    .stf_signs              (stf_signs),
    .occupied_mask          (occupied_mask),
    .llr_shift              (llr_shift),
    .settings_loaded        (settings_loaded),
    .event_sample_dropped   (events[0]),
    .event_flag             (events[1]),
    .event_flag_dropped     (events[2]),
    .event_refinement       (events[3]),
    .event_descriptor_error (events[4]),
    .event_header_cut       (events[5]),
    .event_header           (events[6]),
    .event_crc_fail         (events[7]),
    .event_capture_aborted  (events[8])
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0t ps: %s", $time, message);
  endtask

  // SETTING MODEL
  // Index 0 to 7: stream enable, threshold, plateau, holdoff, STF low, STF high, occupied mask
  // and LLR shift.
  localparam int SETTINGS = 8;
  localparam logic [31:0] SETTING_MASK [SETTINGS] = '{32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_00FF,
                                                     32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                                     32'hFFFF_FFFF, 32'h0000_001F};
  logic [31:0] reset_setting [SETTINGS];
  logic [31:0] reset_shadow [SETTINGS];     // the core before its first load, enable 0
  logic [31:0] written [SETTINGS];     // what the cfg registers hold
  logic [31:0] committed [SETTINGS];   // what the core should hold after the last load

  function automatic logic [31:0] reset_value(input int number);
    case (number)
      0: return tarland_pkg::STREAM_ENABLE_RESET;
      1: return {16'd0, tarland_pkg::THRESHOLD_LOW_RESET, tarland_pkg::THRESHOLD_HIGH_RESET};
      2: return {24'd0, tarland_pkg::PLATEAU_LENGTH_RESET};
      3: return {16'd0, tarland_pkg::HOLDOFF_RESET};
      4: return stf_pkg::STF_SIGNS_RESET[31:0];
      5: return stf_pkg::STF_SIGNS_RESET[63:32];
      6: return stf_pkg::OCCUPIED_MASK_RESET;
      default: return {27'd0, tarland_pkg::LLR_SHIFT_RESET};
    endcase
  endfunction

  function automatic logic [31:0] shadow_value(input int number);
    case (number)
      0: return stream_enable;
      1: return {16'd0, threshold_low, threshold_high};
      2: return {24'd0, plateau_length};
      3: return {16'd0, holdoff};
      4: return stf_signs[31:0];
      5: return stf_signs[63:32];
      6: return occupied_mask;
      default: return {27'd0, llr_shift};
    endcase
  endfunction

  function automatic logic [15:0] setting_address(input int number);
    return 16'h0020 + 16'(4 * number);
  endfunction

  task automatic check_shadows(input string where);
    for (int number = 0; number < SETTINGS; number++)
      if (shadow_value(number) !== committed[number])
        fail($sformatf("%s: shadow %0d is %h, expected %h", where, number, shadow_value(number),
                       committed[number]));
  endtask

  // CYCLE MODEL OF THE COUNTERS
  // Mirrors the registered events so that a snapshot can be checked exactly. It takes the
  // clear and read instants from the core side of the crossing.
  // Counters: flag, refinement, header, CRC fail, dropped sample, aborted capture. Sticky bits:
  // FIFO overflow, flag dropped, descriptor error, header cut, aborted capture.
  localparam int COUNTERS = 6;
  localparam int STATUS_REGISTERS = COUNTERS + 1;
  localparam logic [15:0] LAST_STATUS = STICKY + 16'(4 * COUNTERS);
  logic [31:0] model_count [COUNTERS];
  logic [4:0]  model_sticky;
  logic [5:0]  model_counted;
  logic [4:0]  model_flagged;
  logic [31:0] expected_snapshot;
  int          snapshots_taken = 0;
  int          pulses [9];

  function automatic logic [31:0] model_status(input int select);
    if (select == 0)
      return {27'd0, model_sticky};
    return model_count[select - 1];
  endfunction

  // Runs mid-cycle and applies what the next rising edge will do.
  always @(negedge core_clk) begin
    logic clear_counts;
    logic clear_sticky;

    if (!core_rst_n) begin
      for (int number = 0; number < COUNTERS; number++)
        model_count[number] = '0;
      model_sticky = '0;
      model_counted = '0;
      model_flagged = '0;
    end
    else begin
      if (dut.core_side.read_arrived) begin
        expected_snapshot = model_status(int'(dut.core_side.read_select));
        snapshots_taken++;
      end

      clear_counts = dut.core_side.clear_arrived && dut.core_side.clear_select[0];
      clear_sticky = dut.core_side.clear_arrived && dut.core_side.clear_select[1];
      for (int number = 0; number < COUNTERS; number++) begin
        if (clear_counts)
          model_count[number] = {31'd0, model_counted[number]};
        else if (model_counted[number] && model_count[number] != '1)
          model_count[number] = model_count[number] + 1;
      end
      model_sticky = clear_sticky ? model_flagged : (model_sticky | model_flagged);

      model_counted = {events[8], events[0], events[7], events[6], events[3], events[1]};
      model_flagged = {events[8], events[5], events[4], events[2], events[0]};
    end

    for (int number = 0; number < 9; number++)
      if (events[number])
        pulses[number]++;
  end

  // EVENT SOURCE
  int event_percent = 0;
  logic [8:0] single_events = '0;

  // Events change shortly after the rising edge, so the model reads them mid-cycle.
  always @(posedge core_clk) begin
    logic [8:0] next_events;

    for (int number = 0; number < 9; number++)
      next_events[number] = ($urandom_range(0, 99) < event_percent);
    #50;
    events = next_events | single_events;
    single_events = '0;
  end

  // PORT MONITOR
  logic waiting_for_ack = 1'b0;
  logic expect_read_data = 1'b0;
  logic previous_ack = 1'b0;
  logic port_reset_seen = 1'b0;

  // Sampled mid-cycle, where the port outputs are stable. Before the first reset has reached
  // the port flops their value is unknown in four-state simulation.
  always @(negedge cfg_clk) begin
    if (reg_ack && !waiting_for_ack)
      fail("reg_ack without a request");
    if (reg_ack && previous_ack)
      fail("reg_ack longer than one cycle");
    if (reg_ack && !cfg_rst_n)
      fail("reg_ack while the cfg logic is in reset");
    if (reg_rdata !== '0 && !(reg_ack && expect_read_data))
      fail($sformatf("reg_rdata %h outside a read acknowledge", reg_rdata));
    if (port_reset_seen && $isunknown({reg_ack, reg_rdata}))
      fail("unknown value on the register port");
    previous_ack = reg_ack;
    if (cfg_port_rst_n === 1'b0)
      port_reset_seen = 1'b1;
  end

  // SHADOW MONITOR
  // Shadows may change only in a core reset or at a commit load, and then to the cfg values.
  logic [31:0] previous_shadow [SETTINGS];
  logic        previous_core_rst_n = 1'b0;
  int          loads_seen = 0;
  logic        loaded_last_cycle = 1'b0;

  always @(negedge core_clk) begin
    if (previous_core_rst_n && core_rst_n) begin
      for (int number = 0; number < SETTINGS; number++)
        if (shadow_value(number) !== previous_shadow[number] && !loaded_last_cycle)
          fail($sformatf("shadow %0d changed without a commit", number));
    end
    loaded_last_cycle = dut.core_side.commit_arrived && core_rst_n;
    if (loaded_last_cycle)
      loads_seen++;
    for (int number = 0; number < SETTINGS; number++)
      previous_shadow[number] = shadow_value(number);
    previous_core_rst_n = core_rst_n;
  end

  // SETTINGS LOADED
  // The flag follows the loads since the last core reset, and the working stream enable is 0
  // until the first of them.
  logic model_loaded = 1'b0;
  logic core_reset_seen = 1'b0;

  always @(negedge core_clk) begin
    if (core_reset_seen) begin
      if (settings_loaded !== model_loaded)
        fail($sformatf("settings_loaded %b, expected %b", settings_loaded, model_loaded));
      if (!model_loaded && stream_enable !== '0)
        fail($sformatf("stream enable %h before the first load", stream_enable));
    end
    if (!core_rst_n) begin
      model_loaded = 1'b0;
      core_reset_seen = 1'b1;
    end
    else if (dut.core_side.commit_arrived)
      model_loaded = 1'b1;
  end

  // RESET COUNTS
  int core_resets = 0;
  int cfg_resets = 0;
  int quiet_cycles = 0;   // cfg_clk cycles since either reset was last active
  int core_pin_low = 0;   // cfg_clk cycles for which the core reset pin has been low

  always @(negedge cfg_clk)
    if (core_rst_pin)
      core_pin_low = 0;
    else
      core_pin_low++;

  always @(negedge cfg_clk)
    if (!cfg_rst_n || !core_rst_n || !cfg_rst_pin || !core_rst_pin)
      quiet_cycles = 0;
    else
      quiet_cycles++;

  always @(negedge core_clk)
    if (!core_rst_n)
      core_resets++;

  // A cfg reset returns the register model to its reset values at once. A write caught by the
  // reset is repeated after it and enters the model at its acknowledge.
  always @(negedge cfg_clk)
    if (!cfg_rst_n) begin
      cfg_resets++;
      reset_cfg_model();
    end

  // REGISTER PORT MASTER
  int last_latency;
  int longest_latency = 0;
  logic last_snapshot;
  logic last_core_reset;
  logic last_cfg_reset;

  // Inputs change mid-cycle, so the register file sees each at one known rising edge. reg_req
  // falls one cycle after the acknowledge, as from a master clocked on cfg_clk.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int taken;
    int core_before;
    int cfg_before;
    logic steady;
    logic crossing;

    @(negedge cfg_clk);
    steady = quiet_cycles > 30;
    if (write)
      crossing = address == COMMIT || address == CLEAR;
    else
      crossing = address >= STICKY && address <= LAST_STATUS && address[1:0] == 2'b00;
    core_before = core_resets;
    cfg_before = cfg_resets;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom();
    waiting_for_ack = 1'b1;
    expect_read_data = !write;
    taken = snapshots_taken;
    last_latency = 0;
    do begin
      @(negedge cfg_clk);
      last_latency++;
      if (last_latency > ACCESS_TIMEOUT) begin
        fail($sformatf("no acknowledge for %s %h", write ? "write" : "read", address));
        break;
      end
    end while (!reg_ack);
    read_data = reg_rdata;
    last_snapshot = snapshots_taken != taken;
    @(negedge cfg_clk);
    last_core_reset = core_resets != core_before;
    last_cfg_reset = cfg_resets != cfg_before;
    if (steady && !last_core_reset && !last_cfg_reset && quiet_cycles > 30) begin
      if (crossing && (last_latency < CROSSING_LATENCY_MIN || last_latency > CROSSING_LATENCY_MAX))
        fail($sformatf("crossing access %h took %0d cycles", address, last_latency));
      if (!crossing && last_latency != LOCAL_LATENCY)
        fail($sformatf("local access %h took %0d cycles", address, last_latency));
    end
    if (last_latency > longest_latency)
      longest_latency = last_latency;
    reg_req = 1'b0;
    reg_write = 1'($urandom_range(0, 1));
    reg_addr = 16'($urandom());
    waiting_for_ack = 1'b0;
    expect_read_data = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
    if (address >= 16'h0020 && address <= 16'h003C && address[1:0] == 2'b00)
      written[(address - 16'h0020) / 4] = data & SETTING_MASK[(address - 16'h0020) / 4];
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected)
      fail($sformatf("read %h gave %h, expected %h", address, value, expected));
  endtask

  // A status read returns the snapshot taken for it, or 0 at local latency while the core is down.
  // A core reset during the read may turn a snapshot into 0 at any latency.
  task automatic read_status(input logic [15:0] address, output logic [31:0] value);
    logic deep_in_reset;

    deep_in_reset = core_pin_low >= 4;
    access(1'b0, address, '0, value);
    if (deep_in_reset && core_pin_low > last_latency + 1
        && (value !== '0 || last_latency != LOCAL_LATENCY))
      fail($sformatf("status %h in a core reset gave %h after %0d cycles", address, value,
                     last_latency));
    if (last_snapshot && !(last_core_reset && value == '0)) begin
      if (value !== expected_snapshot)
        fail($sformatf("status %h gave %h, snapshot was %h", address, value, expected_snapshot));
    end
    else if (value !== '0 || (last_latency != LOCAL_LATENCY && !last_core_reset)) begin
      fail($sformatf("status %h without a snapshot gave %h after %0d cycles", address, value,
                     last_latency));
    end
  endtask

  task automatic commit();
    logic [31:0] ignored;
    access(1'b1, COMMIT, $urandom(), ignored);
    if (last_latency > LOCAL_LATENCY && !last_core_reset && !last_cfg_reset) begin
      committed = written;
      check_shadows("at the commit acknowledge");
    end
  endtask

  task automatic clear(input logic [1:0] select);
    logic [31:0] ignored;
    access(1'b1, CLEAR, {$urandom_range(0, 32'h3FFF_FFFF), select}, ignored);
  endtask

  task automatic quiet_events(input int cycles);
    event_percent = 0;
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic logic [31:0] pulses_of_counter(input int select, input int base [9]);
    case (select)
      1: return 32'(pulses[1] - base[1]);
      2: return 32'(pulses[3] - base[3]);
      3: return 32'(pulses[6] - base[6]);
      4: return 32'(pulses[7] - base[7]);
      5: return 32'(pulses[0] - base[0]);
      default: return 32'(pulses[8] - base[8]);
    endcase
  endfunction

  task automatic wait_core_ready(input int limit);
    logic [31:0] value;
    for (int attempt = 0; attempt < limit; attempt++) begin
      access(1'b0, STATUS, '0, value);
      if (value[0])
        return;
    end
    fail("core never ready");
  endtask

  // TESTS
  task automatic test_reset_values();
    read_expect(IDENTITY, tarland_pkg::IDENTITY);
    read_expect(PARAMETERS, {8'(tarland_pkg::PES), 8'(tarland_pkg::SLOTS),
                             8'(tarland_pkg::STREAMS), 8'(tarland_pkg::LANES)});
    read_expect(STATUS, 32'h1);
    read_expect(COMMIT, 32'h0);
    read_expect(CLEAR, 32'h0);
    for (int number = 0; number < SETTINGS; number++)
      read_expect(setting_address(number), reset_setting[number]);
    for (int select = 0; select < STATUS_REGISTERS; select++)
      read_expect(STICKY + 16'(4 * select), 32'h0);
    check_shadows("after reset");
    if (dut.core_side.threshold_high !== 8'd160 || dut.core_side.holdoff !== 16'd512)
      fail("detection reset values");
  endtask

  task automatic test_unmapped();
    logic [15:0] unmapped [10] = '{16'h0014, 16'h0018, 16'h001C, 16'h005C, 16'h007C, 16'h0080,
                                   16'h0120, 16'hFFFC, 16'h0021, 16'h0023};
    for (int number = 0; number < 10; number++) begin
      read_expect(unmapped[number], 32'h0);
      write_register(unmapped[number], 32'hDEAD_BEEF);
      if (last_latency != LOCAL_LATENCY)
        fail("unmapped write latency");
    end
    write_register(IDENTITY, 32'h1234_5678);
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(STICKY, 32'hF);
    write_register(FLAG_COUNT, 32'h55);
    read_expect(IDENTITY, tarland_pkg::IDENTITY);
    for (int number = 0; number < SETTINGS; number++)
      read_expect(setting_address(number), written[number]);
    read_expect(STATUS, 32'h1);
    quiet_events(4);
    read_expect(STICKY, 32'h0);
    read_expect(FLAG_COUNT, 32'h0);
  endtask

  task automatic test_write_commit();
    for (int number = 0; number < SETTINGS; number++)
      write_register(setting_address(number), 32'hFFFF_FFFF);
    for (int number = 0; number < SETTINGS; number++)
      read_expect(setting_address(number), SETTING_MASK[number]);
    read_expect(STATUS, 32'h3);
    check_shadows("before the commit");
    commit();
    if (last_latency <= LOCAL_LATENCY)
      fail("commit acknowledged without a load");
    $display("commit latency %0d cfg_clk cycles", last_latency);
    read_expect(STATUS, 32'h1);
    for (int round = 0; round < 4; round++) begin
      for (int number = 0; number < SETTINGS; number++)
        if ($urandom_range(0, 1))
          write_register(setting_address(number), $urandom());
      check_shadows("between commits");
      commit();
      for (int number = 0; number < SETTINGS; number++)
        read_expect(setting_address(number), written[number]);
    end
  endtask

  task automatic test_counters();
    int base [9];
    logic [31:0] value;

    quiet_events(4);
    clear(2'b11);
    base = pulses;
    event_percent = 30;
    repeat (300) @(posedge core_clk);
    quiet_events(4);
    for (int select = 1; select < STATUS_REGISTERS; select++) begin
      read_status(STICKY + 16'(4 * select), value);
      if (value !== pulses_of_counter(select, base))
        fail($sformatf("counter %0d is %0d after %0d pulses", select, value,
                       pulses_of_counter(select, base)));
    end
    read_status(STICKY, value);
    if (value !== 32'h1F)
      fail($sformatf("sticky bits %h", value));

    // CLEARS
    clear(2'b01);
    read_status(FLAG_COUNT, value);
    if (value !== 0)
      fail("counter clear");
    read_status(STICKY, value);
    if (value !== 32'h1F)
      fail("counter clear touched the sticky bits");
    @(negedge core_clk);
    single_events = 9'b0_0000_0010;
    repeat (4) @(posedge core_clk);
    clear(2'b10);
    read_status(STICKY, value);
    if (value !== 0)
      fail("sticky clear");
    read_status(FLAG_COUNT, value);
    if (value !== 1)
      fail("sticky clear touched the counters");
    clear(2'b00);
    read_status(FLAG_COUNT, value);
    if (value !== 1)
      fail("empty clear changed a counter");

    // SNAPSHOTS AND CLEARS UNDER TRAFFIC
    event_percent = 100;
    for (int round = 0; round < 12; round++) begin
      read_status(STICKY + 16'(4 * $urandom_range(0, COUNTERS)), value);
      clear(2'($urandom_range(0, 3)));
    end
    quiet_events(4);
    for (int select = 0; select < STATUS_REGISTERS; select++)
      read_status(STICKY + 16'(4 * select), value);

    // SATURATION
    @(negedge core_clk);
    dut.core_side.counters[0] = 32'hFFFF_FFFD;
    model_count[0] = 32'hFFFF_FFFD;
    dut.core_side.counters[COUNTERS - 1] = 32'hFFFF_FFFC;
    model_count[COUNTERS - 1] = 32'hFFFF_FFFC;
    event_percent = 100;
    repeat (10) @(posedge core_clk);
    quiet_events(4);
    read_status(FLAG_COUNT, value);
    if (value !== 32'hFFFF_FFFF)
      fail($sformatf("flag counter did not saturate: %h", value));
    read_status(LAST_STATUS, value);
    if (value !== 32'hFFFF_FFFF)
      fail($sformatf("aborted-capture counter did not saturate: %h", value));
  endtask

  // Drives reset pins in mid-traffic while a second process keeps the port busy.
  logic traffic_on = 1'b0;

  task automatic random_access(input logic allow_clear = 1'b1);
    int choice;
    logic [31:0] value;

    choice = $urandom_range(0, 99);
    if (!allow_clear && choice >= 70 && choice < 80)
      choice = 90;
    if (choice < 35) begin
      int number = $urandom_range(0, SETTINGS - 1);
      write_register(setting_address(number), $urandom());
    end
    else if (choice < 55) begin
      int number = $urandom_range(0, SETTINGS - 1);
      access(1'b0, setting_address(number), '0, value);
      if (value !== written[number])
        fail($sformatf("setting %0d read %h, holds %h", number, value, written[number]));
    end
    else if (choice < 70) begin
      commit();
    end
    else if (choice < 80) begin
      clear(2'($urandom_range(0, 3)));
    end
    else begin
      read_status(STICKY + 16'(4 * $urandom_range(0, COUNTERS)), value);
    end
  endtask

  task automatic reset_cfg_model();
    for (int number = 0; number < SETTINGS; number++)
      written[number] = reset_setting[number];
  endtask

  // The core must run on the cfg values once both sides are up again.
  task automatic check_recovered(input string where);
    logic [31:0] value;

    quiet_events(4);
    wait_core_ready(20);
    access(1'b0, STATUS, '0, value);
    if (value[1])
      commit();
    committed = written;
    check_shadows(where);
    if (settings_loaded !== 1'b1)
      fail($sformatf("%s: settings not loaded", where));
  endtask

  // RESET DRIVERS
  // A test starts a pulse and may hold the pin low until its own traffic is done.
  logic core_pulse_start = 1'b0;
  logic core_pulse_hold = 1'b0;
  logic core_pulse_busy = 1'b0;
  int   core_pulse_delay;
  int   core_pulse_length;
  logic cfg_pulse_start = 1'b0;
  logic cfg_pulse_hold = 1'b0;
  logic cfg_pulse_busy = 1'b0;
  logic cfg_pulse_check = 1'b0;
  int   cfg_pulse_delay;
  int   cfg_pulse_length;

  initial forever begin
    wait (core_pulse_start);
    core_pulse_start = 1'b0;
    core_pulse_busy = 1'b1;
    repeat (core_pulse_delay) @(posedge core_clk);
    core_rst_pin <= 1'b0;
    repeat (core_pulse_length) @(posedge core_clk);
    wait (!core_rst_n);
    repeat (2) @(negedge core_clk);
    committed = reset_shadow;
    check_shadows("in a core reset");
    if (settings_loaded !== 1'b0)
      fail("settings_loaded set in a core reset");
    wait (!core_pulse_hold);
    core_rst_pin <= 1'b1;
    @(posedge core_clk);
    core_pulse_busy = 1'b0;
  end

  initial forever begin
    wait (cfg_pulse_start);
    cfg_pulse_start = 1'b0;
    cfg_pulse_busy = 1'b1;
    repeat (cfg_pulse_delay) @(posedge cfg_clk);
    cfg_rst_pin <= 1'b0;
    repeat (cfg_pulse_length) @(posedge cfg_clk);
    wait (!cfg_rst_n);
    repeat (2) @(negedge cfg_clk);
    if (cfg_pulse_check) begin
      check_shadows("in a cfg reset");
      if (settings_loaded !== 1'b1)
        fail("settings_loaded cleared by a cfg reset");
    end
    wait (!cfg_pulse_hold);
    cfg_rst_pin <= 1'b1;
    @(posedge cfg_clk);
    cfg_pulse_busy = 1'b0;
  end

  task automatic pulse_core(input int delay, input int length, input logic hold);
    core_pulse_delay = delay;
    core_pulse_length = length;
    core_pulse_hold = hold;
    core_pulse_start = 1'b1;
    wait (core_pulse_busy);
  endtask

  task automatic pulse_cfg(input int delay, input int length, input logic hold,
                           input logic check);
    cfg_pulse_check = check;
    cfg_pulse_delay = delay;
    cfg_pulse_length = length;
    cfg_pulse_hold = hold;
    cfg_pulse_start = 1'b1;
    wait (cfg_pulse_busy);
  endtask

  task automatic test_core_reset(input int length, input logic access_at_release);
    logic [31:0] value;

    event_percent = 20;
    for (int number = 0; number < SETTINGS; number++)
      write_register(setting_address(number), $urandom());
    pulse_core($urandom_range(0, 6), length, access_at_release);
    for (int number = 0; number < 6; number++)
      random_access();
    if (access_at_release) begin
      wait (!core_rst_n);
      core_pulse_hold = 1'b0;
      wait (core_rst_pin);
      if ($urandom_range(0, 1))
        repeat ($urandom_range(1, 12)) @(negedge cfg_clk);
      read_status(FLAG_COUNT, value);
      $display("status read at a core reset release: %0d cycles, value %0d", last_latency,
               value);
      if (last_latency > LINK_UP_BOUND)
        fail("status read after a core reset too slow");
      commit();
      $display("commit after a core reset release: %0d cycles", last_latency);
      if (last_latency > LINK_UP_BOUND)
        fail("commit after a core reset too slow");
      read_expect(STATUS, 32'h1);
      if (last_latency > LINK_UP_BOUND)
        fail("local access after a core reset too slow");
    end
    wait (!core_pulse_busy);
    check_recovered("after a core reset");
  endtask

  task automatic test_cfg_reset(input int length, input logic access_at_release);
    logic [31:0] earlier [SETTINGS];
    int          base [9];
    logic [31:0] value;

    quiet_events(4);
    clear(2'b11);
    base = pulses;
    event_percent = 20;
    for (int number = 0; number < SETTINGS; number++)
      write_register(setting_address(number), $urandom() | 32'h1);
    commit();
    earlier = committed;
    // Traffic during a cfg reset waits for the reset to end, so a held reset gets none.
    pulse_cfg($urandom_range(0, 3), length, access_at_release, 1'b1);
    if (!access_at_release) begin
      random_access(1'b0);
      random_access(1'b0);
    end
    else begin
      wait (!cfg_rst_n);
      cfg_pulse_hold = 1'b0;
      wait (cfg_rst_pin);
      read_expect(LLR_SHIFT, reset_setting[7]);
      $display("first access at a cfg reset release: %0d cycles", last_latency);
      if (last_latency > FIRST_ACCESS_BOUND)
        fail("first access after a cfg reset too slow");
    end
    wait (!cfg_pulse_busy);
    for (int number = 0; number < SETTINGS; number++)
      read_expect(setting_address(number), written[number]);
    check_recovered("after a cfg reset");
    if (earlier == committed)
      fail("cfg reset left the core on the old settings");
    quiet_events(4);
    read_status(FLAG_COUNT, value);
    if (value !== pulses_of_counter(1, base))
      fail($sformatf("cfg reset changed the flag counter: %0d, %0d pulses", value,
                     pulses_of_counter(1, base)));
  endtask

  // A request held over a cfg reset is answered once after it.
  task automatic test_request_over_cfg_reset();
    logic [31:0] value;

    pulse_cfg(1, 8, 1'b0, 1'b0);
    access(1'b0, HOLDOFF, '0, value);
    if (value !== reset_setting[3])
      fail($sformatf("request over a cfg reset read %h", value));
    wait (!cfg_pulse_busy);
    check_recovered("after a request over a cfg reset");
  endtask

  // ONE-EDGE CFG RESET AT A DONE
  // A crossing request first sampled at cfg edge t0 meets a cfg_rst_n pin sampled low at edge
  // t0+1 alone. Its done then arrives at edge t0+4, the edge at which the cfg logic is reset.
  // The master holds reg_req for 14 to 24 cycles after every acknowledge, as the handshake
  // allows, so a request whose record was lost in the reset would be served twice.
  localparam int PULSE_KINDS = 5;
  localparam int PULSE_TRIALS = 4;
  localparam int PULSE_ACK_LAST = 16;         // edge t0+16, 14 after the pin is sampled high
  localparam logic [15:0] PULSE_ADDRESS [PULSE_KINDS] = '{COMMIT, CLEAR, STICKY, FLAG_COUNT,
                                                          DROPPED_SAMPLE_COUNT};
  localparam string PULSE_NAME [PULSE_KINDS] = '{"COMMIT", "CLEAR", "STICKY", "FLAG_COUNT",
                                                 "DROPPED_SAMPLE_COUNT"};
  int clears_performed = 0;
  int done_at_reset_edge [PULSE_KINDS] = '{0, 0, 0, 0, 0};
  longint core_rise_ps = 0;
  int pulse_phase [PULSE_KINDS][PULSE_TRIALS];   // ps from the last core_clk edge to edge t0+1

  always @(negedge core_clk)
    if (core_rst_n && dut.core_side.clear_arrived)
      clears_performed++;

  always @(posedge core_clk)
    core_rise_ps = $time;

  task automatic pulse_events(input logic [8:0] select, input int count);
    repeat (count) begin
      @(negedge core_clk);
      single_events = select;
      @(posedge core_clk);
    end
    quiet_events(4);
  endtask

  task automatic pulse_at_done(input int kind, input int trial);
    logic        write;
    logic [31:0] expected;
    logic [31:0] value;
    int          edge_number;
    int          acks;
    int          first_ack;
    int          release_edge;
    int          clears_at_reset;
    int          clears_at_ack;
    logic        at_reset_edge;
    int          count;

    write = kind < 2;
    quiet_events(4);
    clear(2'b11);

    // SET UP
    count = $urandom_range(1, 5);
    expected = '0;
    case (kind)
      0: for (int number = 0; number < SETTINGS; number++)
           write_register(setting_address(number), $urandom() & ~reset_setting[number]);
      1: pulse_events(9'b0_0000_0111, count);
      2: begin
        pulse_events(9'b0_0001_0000, count);
        expected = 32'h4;
      end
      3: begin
        pulse_events(9'b0_0000_0010, count);
        expected = 32'(count);
      end
      default: begin
        pulse_events(9'b0_0000_0001, count);
        expected = 32'(count);
      end
    endcase
    repeat ($urandom_range(0, 8)) @(negedge cfg_clk);

    // REQUEST AND PULSE
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = PULSE_ADDRESS[kind];
    reg_wdata = kind == 1 ? {$urandom_range(0, 32'h3FFF_FFFF), 2'b11} : $urandom();
    waiting_for_ack = 1'b1;
    expect_read_data = !write;
    fork
      begin
        @(posedge cfg_clk);
        #($urandom_range(200, 3800));
        cfg_rst_pin = 1'b0;
        @(posedge cfg_clk);
        pulse_phase[kind][trial] = int'($time - core_rise_ps);
        #($urandom_range(200, 3800));
        cfg_rst_pin = 1'b1;
      end
    join_none

    // Edge numbers count from t0, and each negedge sees what the edge before it loaded.
    acks = 0;
    first_ack = -1;
    release_edge = ACCESS_TIMEOUT;
    at_reset_edge = 1'b0;
    clears_at_reset = 0;
    clears_at_ack = 0;
    for (edge_number = 0; edge_number <= release_edge; edge_number++) begin
      @(negedge cfg_clk);
      if ((cfg_reset.first_stage === 1'b0) != (edge_number == 1))
        fail($sformatf("%s: cfg reset pin not sampled low at edge t0+1 alone",
                       PULSE_NAME[kind]));
      if (edge_number == 3) begin
        at_reset_edge = !cfg_rst_n && dut.config_side.waiting
                        && (dut.config_side.commit_done || dut.config_side.clear_done
                            || dut.config_side.read_done);
        if (at_reset_edge)
          done_at_reset_edge[kind]++;
      end
      if (edge_number == 4)
        clears_at_reset = clears_performed;
      if (reg_ack) begin
        acks++;
        if (acks == 1) begin
          first_ack = edge_number;
          clears_at_ack = clears_performed;
          value = reg_rdata;
          if (kind == 0) begin
            committed = written;
            check_shadows("at the acknowledge of a commit held over a cfg reset");
          end
          if (kind == 1)
            single_events = 9'b0_0000_0110;
        end
        else begin
          fail($sformatf("%s: acknowledge %0d at edge t0+%0d, the first was at t0+%0d",
                         PULSE_NAME[kind], acks, edge_number, first_ack));
        end
        if (edge_number <= 4)
          fail($sformatf("%s: reg_ack at edge t0+%0d, before the cfg reset has ended",
                         PULSE_NAME[kind], edge_number));
        else if (edge_number > PULSE_ACK_LAST)
          fail($sformatf("%s: reg_ack at edge t0+%0d, after t0+%0d", PULSE_NAME[kind],
                         edge_number, PULSE_ACK_LAST));
        release_edge = edge_number + $urandom_range(14, 24);
      end
    end
    reg_req = 1'b0;
    reg_write = 1'($urandom_range(0, 1));
    reg_addr = 16'($urandom());
    repeat (4) @(negedge cfg_clk);
    waiting_for_ack = 1'b0;
    expect_read_data = 1'b0;

    // OUTCOME
    if (acks == 0)
      fail($sformatf("%s: no acknowledge after a one-edge cfg reset", PULSE_NAME[kind]));
    if (!write && acks > 0 && value !== expected)
      fail($sformatf("%s held over a cfg reset read %h, expected %h", PULSE_NAME[kind], value,
                     expected));
    if (kind == 1) begin
      if (clears_performed - clears_at_reset != 1)
        fail($sformatf("CLEAR performed %0d times after the cfg reset, expected once",
                       clears_performed - clears_at_reset));
      if (clears_performed != clears_at_ack)
        fail($sformatf("CLEAR performed again after its acknowledge (%0d more)",
                       clears_performed - clears_at_ack));
    end
    check_recovered($sformatf("after a one-edge cfg reset at a %s", PULSE_NAME[kind]));
    if (kind == 1) begin
      read_status(FLAG_COUNT, value);
      if (value !== 32'd1)
        fail($sformatf("flag counter %0d after a CLEAR held over a cfg reset, expected 1",
                       value));
      read_status(STICKY, value);
      if (value !== 32'h2)
        fail($sformatf("sticky bits %h after a CLEAR held over a cfg reset, expected 02", value));
    end
  endtask

  task automatic test_pulse_at_done();
    int total;

    total = 0;
    for (int kind = 0; kind < PULSE_KINDS; kind++) begin
      string phases;
      phases = "";
      for (int trial = 0; trial < PULSE_TRIALS; trial++) begin
        pulse_at_done(kind, trial);
        phases = $sformatf("%s %0d", phases, pulse_phase[kind][trial]);
      end
      $display("%s: done at the cfg reset edge in %0d of %0d trials, core_clk phase (ps)%s",
               PULSE_NAME[kind], done_at_reset_edge[kind], PULSE_TRIALS, phases);
      if (done_at_reset_edge[kind] == 0)
        fail($sformatf("%s: the done never fell at the cfg reset edge", PULSE_NAME[kind]));
      total += done_at_reset_edge[kind];
    end
    $display("done at the cfg reset edge in %0d of %0d trials", total,
             PULSE_KINDS * PULSE_TRIALS);
  endtask

  // Both pins together and apart in random order, with the port busy.
  task automatic test_random_resets(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      int choice;
      choice = $urandom_range(0, 2);
      event_percent = $urandom_range(0, 50);
      if (choice != 1)
        pulse_core($urandom_range(0, 40), $urandom_range(1, 30), 1'b0);
      if (choice != 0)
        pulse_cfg($urandom_range(0, 10), $urandom_range(1, 6), 1'b0, 1'b0);
      for (int number = 0; number < 5; number++)
        random_access();
      wait (!core_pulse_busy && !cfg_pulse_busy);
      check_recovered($sformatf("after random resets %0d", round));
    end
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int number = 0; number < SETTINGS; number++) begin
      reset_setting[number] = reset_value(number);
      written[number] = reset_setting[number];
      committed[number] = reset_setting[number];
      reset_shadow[number] = reset_setting[number];
    end
    reset_shadow[0] = '0;
    for (int number = 0; number < 9; number++)
      pulses[number] = 0;

    // POWER-ON RESET
    repeat (8) @(posedge cfg_clk);
    if ($urandom_range(0, 1))
      cfg_rst_pin <= 1'b1;
    repeat ($urandom_range(1, 5)) @(posedge cfg_clk);
    core_rst_pin <= 1'b1;
    cfg_rst_pin <= 1'b1;
    wait_core_ready(20);

    $display("reset values");
    test_reset_values();
    $display("unmapped addresses");
    test_unmapped();
    $display("writes and commits");
    test_write_commit();
    $display("counters, clears and snapshots");
    test_counters();
    $display("core reset alone");
    test_core_reset(20, 1'b0);
    test_core_reset(1, 1'b1);
    test_core_reset(60, 1'b1);
    for (int round = 0; round < 6; round++)
      test_core_reset($urandom_range(1, 40), 1'b1);
    $display("cfg reset alone");
    test_cfg_reset(5, 1'b0);
    test_cfg_reset(1, 1'b1);
    test_cfg_reset(12, 1'b1);
    test_request_over_cfg_reset();
    $display("one-edge cfg reset at a crossing's done");
    test_pulse_at_done();
    $display("random resets");
    test_random_resets(40);

    $display("%0d commit loads, %0d snapshots, longest acknowledge %0d cycles", loads_seen,
             snapshots_taken, longest_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
