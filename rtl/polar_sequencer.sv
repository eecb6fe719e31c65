// Decoder sequencer: runs both schedules of a header and drives the memories, PEs and decisions.
module polar_sequencer
  import polar_tables_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       slot,
  output logic       ready,
  output logic       running,
  output logic       done,
  // memory reads
  output logic       read_enable,
  output logic       read_ram1,
  output logic [5:0] read_address,
  output logic       capture,
  output logic       capture_ram1,
  output logic       root_last_read,
  // processing elements
  output logic       operand_four,
  output logic       operand_three,
  output logic       operand_two,
  output logic       g_select,
  output logic [3:0] slice_index,
  output logic [1:0] slice_offset,
  // results
  output logic       result_capture,
  output logic       half_capture,
  output logic       write_enable,
  output logic       write_ram1,
  output logic [5:0] write_address,
  output logic       load_four,
  output logic       load_three,
  output logic       load_two,
  output logic       load_one,
  // decisions
  output logic       decide,
  output logic [4:1] decide_stage,   // node stage, one-hot
  output logic [6:0] decide_pair,    // first leaf / 2
  output logic       decide_size,
  output logic       decide_last
);

  // Entry fields: {rate one, node stage, first leaf / 2}. The step runs on the parent, one stage up.
  function automatic logic memory_entry(input logic [10:0] entry);
    return entry[9:7] >= 3'd4;
  endfunction

  function automatic logic short_decision(input logic [10:0] entry);
    return entry[9:7] == 3'd1 || (entry[10] && entry[9:7] <= 3'd3);
  endfunction

  // SCHEDULE FETCH
  // The next entry waits in the ahead register while the table already shows the one after it,
  // because a two-cycle decision and the memory step behind it begin in the same cycle.
  logic        fetch_size;
  logic [7:0]  fetch_index;
  logic [10:0] fetched;
  logic        fetched_last;
  logic        ahead_valid;
  logic [10:0] ahead;
  logic        ahead_size;
  logic        ahead_last;
  logic        issued_last;          // the 80-bit decode's last entry has begun

  assign fetched = schedule_entry(fetch_size, fetch_index);
  assign fetched_last = fetch_index == (fetch_size ? 8'(STEPS_80 - 1) : 8'(STEPS_40 - 1));
  assign ready = ahead_valid;

  // BEGIN
  logic main_valid;
  logic main_rate_one;
  logic main_end;
  logic handoff;
  logic t0_read;
  logic t0_four;
  logic t0_three;
  logic t0_two;
  logic t1;
  logic register_step;
  logic register_deciding;
  logic begin_step;
  logic begin_both;
  logic main_load;
  logic register_load;

  assign register_step = t0_read || t0_four || t0_three || t0_two;
  assign handoff = main_valid && main_rate_one && main_end;

  // A step begins after the one before it, and a memory step also at the PE cycle of a decision
  // (two cycles before the decision ends), so that its PEs run in the cycle after the decision.
  assign begin_step = ahead_valid && (start || (running && !issued_last && (
                        (main_end && !main_rate_one)
                     || (handoff && memory_entry(ahead))
                     || (!main_valid && register_step && !register_deciding)
                     || (!main_valid && t1))));
  assign begin_both = begin_step && short_decision(ahead) && memory_entry(fetched)
                   && !(ahead_last && ahead_size);
  assign main_load = begin_step && (begin_both || memory_entry(ahead));
  assign register_load = begin_step && !memory_entry(ahead);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      issued_last <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (done) begin
        running <= 1'b0;
      end
      if (start) begin
        issued_last <= 1'b0;
      end else if (begin_step && ((ahead_last && ahead_size) || (begin_both && fetched_last && fetch_size))) begin
        issued_last <= 1'b1;
      end
    end
  end

  // The fetch parks on the first entry between headers, so a start needs no table lookup.
  always_ff @(posedge clk) begin
    if (!rst_n || done) begin
      fetch_size <= 1'b0;
      fetch_index <= '0;
      ahead_valid <= 1'b0;
    end else if (begin_step || !ahead_valid) begin
      ahead_valid <= !begin_both;
      if (fetched_last) begin
        fetch_size <= 1'b1;
        fetch_index <= '0;
      end else begin
        fetch_index <= fetch_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_step || !ahead_valid) begin
      ahead <= fetched;
      ahead_size <= fetch_size;
      ahead_last <= fetched_last;
    end
  end

  // MEMORY STEPS
  // A step of R reads issues one read a cycle from cycle 0. Each word is registered in the next
  // cycle, meets the PEs in the one after, and the PE results are registered once more before the
  // write, so reads, PEs and writes run 0, 2 and 4 cycles behind the start. A stage-5 step loads
  // the stage-4 register from the PEs, and a rate-one one hands its PE and decision cycles to the
  // register steps after cycle 1.
  logic [10:0] main_entry;
  logic [8:5]  main_stage;           // one-hot
  logic [6:0]  main_pair;
  logic        main_size;
  logic        main_last;
  logic [3:0]  cycle;

  assign main_entry = begin_both ? fetched : ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
    end else if (main_load) begin
      main_valid <= 1'b1;
    end else if (main_end) begin
      main_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      for (int s = 5; s <= 8; s++) begin
        main_stage[s] <= main_entry[9:7] == 3'(s - 1);
      end
      main_rate_one <= main_entry[10];
      main_pair <= main_entry[6:0];
      main_size <= begin_both ? fetch_size : ahead_size;
      main_last <= begin_both ? fetched_last : ahead_last;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      cycle <= '0;
    end else if (main_valid) begin
      cycle <= cycle + 4'd1;
    end
  end

  logic [3:0] reads;
  logic [3:0] length;
  logic [2:0] read_number;
  logic [2:0] pe_number;
  logic [2:0] result_number;
  logic [2:0] read_word;
  logic [2:0] pe_word;
  logic       pe_cycle;
  logic       result_cycle;
  logic       main_g;
  logic [3:0] main_slice;

  always_comb begin
    reads = 4'd1;
    length = 4'd3;
    if (main_stage[8]) begin
      reads = 4'd8;
      length = 4'd11;
    end
    if (main_stage[7]) begin
      reads = 4'd4;
      length = 4'd7;
    end
    if (main_stage[6]) begin
      reads = 4'd2;
      length = 4'd5;
    end
    if (main_rate_one) begin
      length = 4'd2;
    end
  end

  assign main_end = main_valid && cycle == length - 4'd1;
  assign read_number = cycle[2:0];
  assign pe_number = 3'(cycle - 4'd2);
  assign result_number = 3'(cycle - 4'd3);
  assign pe_cycle = main_valid && cycle >= 4'd2 && cycle < reads + 4'd2;
  assign result_cycle = main_valid && !main_stage[5] && cycle >= 4'd3;

  // words are taken as 0, R/2, 1, R/2 + 1, ... so that two results fill one child word
  function automatic logic [2:0] word_of(input logic [8:5] step, input logic [2:0] number);
    if (step[8]) begin
      return {number[0], number[2:1]};
    end else if (step[7]) begin
      return {1'b0, number[0], number[1]};
    end else if (step[6]) begin
      return {2'b00, number[0]};
    end else begin
      return 3'd0;
    end
  endfunction

  assign read_word = word_of(main_stage, read_number);
  assign pe_word = word_of(main_stage, pe_number);

  assign read_enable = main_valid && cycle < reads;
  assign read_ram1 = main_stage[7] || main_stage[5];
  assign capture = main_valid && cycle >= 4'd1 && cycle <= reads;
  assign capture_ram1 = read_ram1;
  assign root_last_read = read_enable && main_stage[8] && main_g && main_size && read_number == 3'd7;

  // Channel regions are llr_ram0 words 16 slot + 8 size upwards and stage-6 nodes words 32-33.
  // Stage-7 nodes are llr_ram1 words 0-3 and stage-5 nodes word 4.
  always_comb begin
    if (main_stage[8]) begin
      read_address = {1'b0, slot, main_size, read_word};
    end else if (main_stage[7]) begin
      read_address = {3'b000, read_word};
    end else if (main_stage[6]) begin
      read_address = {3'b100, read_word};
    end else begin
      read_address = 6'd4;
    end
  end

  assign result_capture = pe_cycle && !main_stage[5];
  assign half_capture = result_cycle && !result_number[0];
  assign write_enable = result_cycle && result_number[0];
  assign write_ram1 = !main_stage[7];

  always_comb begin
    if (main_stage[8]) begin
      write_address = {4'b0000, result_number[2:1]};
    end else if (main_stage[7]) begin
      write_address = {5'b10000, result_number[1]};
    end else begin
      write_address = 6'd4;
    end
  end

  // The node of stage t starts at leaf 2 pair, so its parent's first leaf has bit t cleared.
  assign main_g = |(main_pair[6:3] & main_stage[8:5]);
  assign main_slice = main_pair[6:3] & ~main_stage[8:5];

  // REGISTER STEPS
  // Stage-4 to stage-2 steps, and the PE and decision cycles of every deciding step, run here for
  // one cycle (t0) and one more (t1) when they decide. The t0 flags are one-hot and select the
  // PE operands straight from flops.
  logic [10:0] register_entry;
  logic [4:1]  register_stage;       // node stage, one-hot
  logic [6:0]  register_pair;
  logic        register_size;
  logic        register_last;
  logic        register_g;
  logic [3:0]  register_slice;
  logic [1:0]  register_offset;

  assign register_entry = handoff ? {1'b1, 3'd4, main_pair} : ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t0_read <= 1'b0;
      t0_four <= 1'b0;
      t0_three <= 1'b0;
      t0_two <= 1'b0;
      t1 <= 1'b0;
    end else begin
      t0_read <= handoff;
      t0_four <= register_load && ahead[9:7] == 3'd3;
      t0_three <= register_load && ahead[9:7] == 3'd2;
      t0_two <= register_load && ahead[9:7] == 3'd1;
      t1 <= register_step && register_deciding;
    end
  end

  always_ff @(posedge clk) begin
    if (register_load || handoff) begin
      for (int s = 1; s <= 4; s++) begin
        register_stage[s] <= register_entry[9:7] == 3'(s);
      end
      register_deciding <= short_decision(register_entry) || handoff;
      register_pair <= register_entry[6:0];
      register_size <= handoff ? main_size : ahead_size;
      register_last <= handoff ? main_last : ahead_last;
    end
  end

  assign register_g = |(register_pair[3:0] & register_stage[4:1]);
  assign register_slice = {register_pair[6:4], register_pair[3] && !register_stage[4]};
  assign register_offset = {register_pair[2] && !register_stage[3], register_pair[1] && !register_stage[2]};

  assign operand_four = t0_four;
  assign operand_three = t0_three;
  assign operand_two = t0_two;
  assign load_four = (pe_cycle && main_stage[5]) || t0_read;
  assign load_three = t0_four;
  assign load_two = t0_three;
  assign load_one = t0_two;

  // PE CONTROLS
  // The register steps and the memory steps never use the PEs in the same cycle.
  assign g_select = register_step ? register_g : main_g;
  assign slice_index = register_step ? register_slice : (main_slice | {1'b0, pe_word});
  assign slice_offset = register_step ? register_offset : 2'd0;

  // DECISIONS
  assign decide = t1;
  assign decide_stage = register_stage;
  assign decide_pair = register_pair;
  assign decide_size = register_size;
  assign decide_last = register_last;
  assign done = t1 && register_last && register_size;

endmodule
