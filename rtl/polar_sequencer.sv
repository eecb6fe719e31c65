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
  output logic       stage_four,
  output logic       stage_three,
  output logic       stage_two,
  output logic       g_select,
  output logic [3:0] slice_index,
  output logic [1:0] slice_offset,
  // results
  output logic       half_capture,
  output logic       write_enable,
  output logic       write_ram1,
  output logic [5:0] write_address,
  output logic       load_four,
  output logic       load_three,
  output logic       load_two,
  output logic       load_one,
  output logic       leaf,
  output logic [7:0] pair_first
);

  // STEP REGISTERS
  logic [2:0] node_stage;            // stage of the node whose LLRs this step makes
  logic [6:0] node_pair;             // first leaf of that node / 2
  logic [7:0] index;
  logic [3:0] cycle;

  // STEP DECODE
  logic [3:0] step_stage;
  logic [7:0] first;
  logic [7:0] parent;
  logic [3:0] reads;
  logic [3:0] length;
  logic       last_cycle;
  logic       last_step;
  logic [7:0] next_index;
  logic [9:0] next_entry;
  logic [9:0] start_entry;
  logic       memory_step;

  assign step_stage = {1'b0, node_stage} + 4'd1;
  assign first = {node_pair, 1'b0};
  assign parent = first & ~(8'd1 << node_stage);
  assign g_select = first[node_stage];
  assign memory_step = running && (step_stage >= 4'd5);

  always_comb begin
    case (step_stage)
      4'd8: reads = 4'd8;
      4'd7: reads = 4'd4;
      4'd6: reads = 4'd2;
      default: reads = 4'd1;
    endcase
  end

  always_comb begin
    if (step_stage >= 4'd5) begin
      length = reads + 4'd2;
    end else if (step_stage == 4'd2) begin
      length = 4'd2;
    end else begin
      length = 4'd1;
    end
  end

  assign last_cycle = (cycle == length - 4'd1);
  assign last_step = (index == (size ? 8'(STEPS_80 - 1) : 8'(STEPS_40 - 1)));
  assign next_index = index + 8'd1;
  assign next_entry = schedule_entry(size, next_index);
  assign start_entry = schedule_entry(start_size, 8'd0);
  assign done = running && last_cycle && last_step;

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
      index <= '0;
      cycle <= '0;
      {node_stage, node_pair} <= start_entry;
    end else if (running) begin
      if (last_cycle) begin
        cycle <= '0;
        if (!last_step) begin
          index <= next_index;
          {node_stage, node_pair} <= next_entry;
        end
      end else begin
        cycle <= cycle + 4'd1;
      end
    end
  end

  // MEMORY STEPS
  // A step of R reads issues one read a cycle from cycle 0. Each read word is registered in the next
  // cycle and meets the PEs in the one after, so the PE side runs two cycles behind the reads.
  logic [2:0] read_number;
  logic [2:0] pe_number;
  logic [2:0] read_word;
  logic [2:0] pe_word;
  logic       pe_cycle;

  assign read_number = cycle[2:0];
  assign pe_number = 3'(cycle - 4'd2);
  assign pe_cycle = memory_step && (cycle >= 4'd2);

  // words are taken as 0, R/2, 1, R/2 + 1, ... so that two results fill one child word
  function automatic logic [2:0] word_of(input logic [3:0] stage, input logic [2:0] number);
    case (stage)
      4'd8: return {number[0], number[2:1]};
      4'd7: return {1'b0, number[0], number[1]};
      4'd6: return {2'b00, number[0]};
      default: return 3'd0;
    endcase
  endfunction

  assign read_word = word_of(step_stage, read_number);
  assign pe_word = word_of(step_stage, pe_number);

  assign read_enable = memory_step && (cycle < reads);
  assign read_ram1 = (step_stage == 4'd7) || (step_stage == 4'd5);
  assign capture = memory_step && (cycle >= 4'd1) && (cycle <= reads);
  assign capture_ram1 = read_ram1;
  assign root_last_read = read_enable && (step_stage == 4'd8) && g_select && (read_number == 3'd7);

  // llr_ram0: channel regions at words 0-15, stage-6 nodes at 16-17; llr_ram1: stage-7 nodes at 0-3,
  // stage-5 nodes at 4
  always_comb begin
    case (step_stage)
      4'd8: read_address = {2'b00, region, read_word};
      4'd7: read_address = {3'b000, read_word};
      4'd6: read_address = 6'd16 + {3'b000, read_word};
      default: read_address = 6'd4;
    endcase
  end

  assign half_capture = pe_cycle && (step_stage >= 4'd6) && !pe_number[0];
  assign write_enable = pe_cycle && (step_stage >= 4'd6) && pe_number[0];
  assign write_ram1 = (step_stage != 4'd7);

  always_comb begin
    case (step_stage)
      4'd8: write_address = {4'b0000, pe_number[2:1]};
      4'd7: write_address = 6'd16 + {5'b00000, pe_number[1]};
      default: write_address = 6'd4;
    endcase
  end

  // REGISTER STEPS
  assign stage_four = running && (step_stage == 4'd4);
  assign stage_three = running && (step_stage == 4'd3);
  assign stage_two = running && (step_stage == 4'd2) && (cycle == 4'd0);

  assign load_four = pe_cycle && (step_stage == 4'd5);
  assign load_three = stage_four;
  assign load_two = stage_three;
  assign load_one = stage_two;
  assign leaf = running && (step_stage == 4'd2) && (cycle == 4'd1);
  assign pair_first = first;

  // PARTIAL-SUM SLICE
  always_comb begin
    if (memory_step) begin
      slice_index = parent[7:4] | {1'b0, pe_word};
      slice_offset = 2'd0;
    end else begin
      slice_index = parent[7:4];
      slice_offset = parent[3:2];
    end
  end

endmodule
