// Decoder sequencer: walks the fixed schedule and drives the memories, PEs and leaf pair.
module polar_sequencer
  import polar_tables_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       start_size,
  input  logic       region,
  output logic       running,
  output logic       size,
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
  output logic       leaf,
  output logic [6:0] pair
);

  // STEP REGISTERS
  // The schedule entry is decoded as it is loaded, so the PE controls leave flops directly.
  logic [8:2] stage;                 // one-hot stage of the step
  logic [3:0] parent_slice;          // first leaf of the parent / 16
  logic [1:0] parent_offset;         // (first leaf of the parent / 4) mod 4
  logic       last_step;
  logic [7:0] index;
  logic [3:0] cycle;

  logic [7:0] next_index;
  logic [9:0] load_entry;
  logic       load_size;
  logic [7:0] load_index;
  logic       advance;
  logic       last_cycle;

  assign next_index = index + 8'd1;
  assign load_size = start ? start_size : size;
  assign load_index = start ? 8'd0 : next_index;
  assign load_entry = schedule_entry(load_size, load_index);
  assign advance = running && last_cycle && !last_step;
  assign done = running && last_cycle && last_step;

  // An entry {t, first leaf / 2} is a step at stage t + 1 on the parent, and a g step when the node
  // is the right child.
  logic [2:0] load_node_stage;
  logic [7:0] load_first;
  logic [7:0] load_parent;

  assign load_node_stage = load_entry[9:7];
  assign load_first = {load_entry[6:0], 1'b0};
  assign load_parent = load_first & ~(8'd1 << load_node_stage);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (done) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      size <= start_size;
    end
  end

  always_ff @(posedge clk) begin
    if (start || advance) begin
      index <= load_index;
      last_step <= (load_index == (load_size ? 8'(STEPS_80 - 1) : 8'(STEPS_40 - 1)));
      for (int s = 2; s <= 8; s++) begin
        stage[s] <= (load_node_stage == 3'(s - 1));
      end
      g_select <= load_first[load_node_stage];
      parent_slice <= load_parent[7:4];
      parent_offset <= load_parent[3:2];
      pair <= load_entry[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start || last_cycle) begin
      cycle <= '0;
    end else if (running) begin
      cycle <= cycle + 4'd1;
    end
  end

  // MEMORY STEPS
  // A step of R reads issues one read a cycle from cycle 0. Each word is registered in the next cycle,
  // meets the PEs in the one after, and the PE results are registered once more before the write,
  // so reads, PEs and writes run 0, 2 and 4 cycles behind the start. Stage 5 results go to the
  // stage-4 registers straight from the PEs.
  logic       memory_step;
  logic [3:0] reads;
  logic [3:0] length;
  logic [2:0] read_number;
  logic [2:0] pe_number;
  logic [2:0] result_number;
  logic [2:0] read_word;
  logic [2:0] pe_word;
  logic       pe_cycle;
  logic       result_cycle;

  assign memory_step = running && (stage[8] || stage[7] || stage[6] || stage[5]);

  always_comb begin
    reads = 4'd1;
    length = 4'd1;
    if (stage[8]) begin
      reads = 4'd8;
      length = 4'd11;
    end
    if (stage[7]) begin
      reads = 4'd4;
      length = 4'd7;
    end
    if (stage[6]) begin
      reads = 4'd2;
      length = 4'd5;
    end
    if (stage[5]) begin
      length = 4'd3;
    end
    if (stage[2]) begin
      length = 4'd2;
    end
  end

  assign last_cycle = (cycle == length - 4'd1);
  assign read_number = cycle[2:0];
  assign pe_number = 3'(cycle - 4'd2);
  assign result_number = 3'(cycle - 4'd3);
  assign pe_cycle = memory_step && (cycle >= 4'd2) && (cycle < reads + 4'd2);
  assign result_cycle = memory_step && !stage[5] && (cycle >= 4'd3);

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

  assign read_word = word_of(stage[8:5], read_number);
  assign pe_word = word_of(stage[8:5], pe_number);

  assign read_enable = memory_step && (cycle < reads);
  assign read_ram1 = stage[7] || stage[5];
  assign capture = memory_step && (cycle >= 4'd1) && (cycle <= reads);
  assign capture_ram1 = read_ram1;
  assign root_last_read = read_enable && stage[8] && g_select && (read_number == 3'd7);

  // Stage-8 nodes (channel regions) are at llr_ram0 words 0-15 and stage-6 nodes at words 16-17.
  // Stage-7 nodes are at llr_ram1 words 0-3 and stage-5 nodes at word 4.
  always_comb begin
    if (stage[8]) begin
      read_address = {2'b00, region, read_word};
    end else if (stage[7]) begin
      read_address = {3'b000, read_word};
    end else if (stage[6]) begin
      read_address = 6'd16 + {3'b000, read_word};
    end else begin
      read_address = 6'd4;
    end
  end

  assign result_capture = pe_cycle && !stage[5];
  assign half_capture = result_cycle && !result_number[0];
  assign write_enable = result_cycle && result_number[0];
  assign write_ram1 = !stage[7];

  always_comb begin
    if (stage[8]) begin
      write_address = {4'b0000, result_number[2:1]};
    end else if (stage[7]) begin
      write_address = 6'd16 + {5'b00000, result_number[1]};
    end else begin
      write_address = 6'd4;
    end
  end

  // REGISTER STEPS
  // The operand selects come straight from the stage flops, because they fan out to every PE input
  // multiplexer and sit ahead of the PE adders.
  assign operand_four = stage[4];
  assign operand_three = stage[3];
  assign operand_two = stage[2];

  assign load_four = pe_cycle && stage[5];
  assign load_three = running && stage[4];
  assign load_two = running && stage[3];
  assign load_one = running && stage[2] && (cycle == 4'd0);
  assign leaf = running && stage[2] && (cycle == 4'd1);

  // PARTIAL-SUM SLICE
  always_comb begin
    if (memory_step) begin
      slice_index = parent_slice | {1'b0, pe_word};
      slice_offset = 2'd0;
    end else begin
      slice_index = parent_slice;
      slice_offset = parent_offset;
    end
  end

endmodule
