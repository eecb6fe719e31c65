// Successive-cancellation decoder of the header at both sizes, with its LLR memories, CRC and region queue.
module polar_decoder
  import polar_tables_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  // rate recovery access to llr_ram0
  input  logic         rr_request,
  input  logic         rr_write,
  input  logic [5:0]   rr_address,
  input  logic [255:0] rr_write_data,
  output logic         rr_grant,
  output logic [255:0] rr_read_data,
  // channel regions
  input  logic         region_valid,
  input  logic         region_id,
  input  logic [4:0]   region_tag,
  input  logic         region_enough_llrs,
  output logic         region_accept,
  output logic         region_release,
  output logic         release_region,
  output logic         header_waiting,
  // events
  output logic         event_header,
  output logic         event_crc_fail,
  // format word
  output logic         result_valid,
  output logic [95:0]  result_word,
  input  logic         result_ready
);

  // SEQUENCER
  logic       waiting_valid;
  logic       waiting_id;
  logic [4:0] waiting_tag;
  logic       waiting_enough_llrs;
  logic [4:0] active_tag;
  logic       active_enough_llrs;
  logic       active_region;
  logic       finishing;
  logic       start;
  logic       ready;
  logic       running;
  logic       done;
  logic       read_enable;
  logic       read_ram1;
  logic [5:0] read_address;
  logic       capture;
  logic       capture_ram1;
  logic       root_last_read;
  logic       operand_four;
  logic       operand_three;
  logic       operand_two;
  logic       g_select;
  logic [3:0] slice_index;
  logic [1:0] slice_offset;
  logic       result_capture;
  logic       half_capture;
  logic       write_enable;
  logic       write_ram1;
  logic [5:0] write_address;
  logic       load_four;
  logic       load_three;
  logic       load_two;
  logic       load_one;
  logic       decide;
  logic [4:1] decide_stage;
  logic [6:0] decide_pair;
  logic       decide_size;
  logic       decide_last;

  polar_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .slot           (active_region),
    .ready          (ready),
    .running        (running),
    .done           (done),
    .read_enable    (read_enable),
    .read_ram1      (read_ram1),
    .read_address   (read_address),
    .capture        (capture),
    .capture_ram1   (capture_ram1),
    .root_last_read (root_last_read),
    .operand_four   (operand_four),
    .operand_three  (operand_three),
    .operand_two    (operand_two),
    .g_select       (g_select),
    .slice_index    (slice_index),
    .slice_offset   (slice_offset),
    .result_capture (result_capture),
    .half_capture   (half_capture),
    .write_enable   (write_enable),
    .write_ram1     (write_ram1),
    .write_address  (write_address),
    .load_four      (load_four),
    .load_three     (load_three),
    .load_two       (load_two),
    .load_one       (load_one),
    .decide         (decide),
    .decide_stage   (decide_stage),
    .decide_pair    (decide_pair),
    .decide_size    (decide_size),
    .decide_last    (decide_last)
  );

  // REGION QUEUE
  assign start = waiting_valid && ready && !running && !finishing && (!result_valid || result_ready);
  assign region_accept = region_valid && (!waiting_valid || start);
  assign header_waiting = waiting_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else if (region_accept) begin
      waiting_valid <= 1'b1;
    end else if (start) begin
      waiting_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (region_accept) begin
      waiting_id <= region_id;
      waiting_tag <= region_tag;
      waiting_enough_llrs <= region_enough_llrs;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_region <= waiting_id;
      active_tag <= waiting_tag;
      active_enough_llrs <= waiting_enough_llrs;
    end
  end

  // The slot is released after the last read of the 80-bit root g step. Its 40-bit region is read
  // for the last time before that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_release <= 1'b0;
    end else begin
      region_release <= root_last_read;
    end
  end

  always_ff @(posedge clk) begin
    if (root_last_read) begin
      release_region <= active_region;
    end
  end

  // LLR MEMORIES
  logic         decoder_ram0_read;
  logic         decoder_ram0_write;
  logic         decoder_ram0;
  logic         ram0_enable;
  logic         ram0_write;
  logic [5:0]   ram0_address;
  logic [255:0] ram0_write_data;
  logic [255:0] ram0_read_data;
  logic         ram1_enable;
  logic         ram1_write;
  logic [5:0]   ram1_address;
  logic [255:0] ram1_read_data;
  logic [127:0] pe_results;
  logic [127:0] result_llrs;
  logic [127:0] half_word;
  logic [255:0] child_word;

  assign child_word = {result_llrs, half_word};

  // The decoder always wins llr_ram0, and rate recovery gets every cycle the schedule leaves free.
  assign decoder_ram0_read = read_enable && !read_ram1;
  assign decoder_ram0_write = write_enable && !write_ram1;
  assign decoder_ram0 = decoder_ram0_read || decoder_ram0_write;
  assign rr_grant = rr_request && !decoder_ram0;
  assign rr_read_data = ram0_read_data;

  assign ram0_enable = decoder_ram0 || rr_request;
  assign ram0_write = decoder_ram0 ? decoder_ram0_write : rr_write;
  assign ram0_address = decoder_ram0_read ? read_address : (decoder_ram0_write ? write_address : rr_address);
  assign ram0_write_data = decoder_ram0 ? child_word : rr_write_data;

  assign ram1_write = write_enable && write_ram1;
  assign ram1_enable = (read_enable && read_ram1) || ram1_write;
  assign ram1_address = ram1_write ? write_address : read_address;

  sram_64x256 llr_ram0 (
    .clk        (clk),
    .scan_enable (scan_enable),
    .enable     (ram0_enable),
    .write      (ram0_write),
    .address    (ram0_address),
    .write_data (ram0_write_data),
    .read_data  (ram0_read_data)
  );

  sram_64x256 llr_ram1 (
    .clk        (clk),
    .scan_enable (scan_enable),
    .enable     (ram1_enable),
    .write      (ram1_write),
    .address    (ram1_address),
    .write_data (child_word),
    .read_data  (ram1_read_data)
  );

  // CLOCK GATES
  logic read_clk;
  logic result_clk;
  logic half_clk;
  logic four_clk;
  logic three_clk;
  logic two_clk;
  logic one_clk;
  logic sums_clk;
  logic sums_clear;

  clock_gate u_read_gate  (.clk(clk), .enable(capture),        .scan_enable(scan_enable), .gated_clk(read_clk));
  clock_gate u_result_gate (.clk(clk), .enable(result_capture), .scan_enable(scan_enable), .gated_clk(result_clk));
  clock_gate u_half_gate  (.clk(clk), .enable(half_capture),   .scan_enable(scan_enable), .gated_clk(half_clk));
  clock_gate u_four_gate  (.clk(clk), .enable(load_four),      .scan_enable(scan_enable), .gated_clk(four_clk));
  clock_gate u_three_gate (.clk(clk), .enable(load_three),     .scan_enable(scan_enable), .gated_clk(three_clk));
  clock_gate u_two_gate   (.clk(clk), .enable(load_two),       .scan_enable(scan_enable), .gated_clk(two_clk));
  clock_gate u_one_gate   (.clk(clk), .enable(load_one),       .scan_enable(scan_enable), .gated_clk(one_clk));
  clock_gate u_sums_gate  (.clk(clk), .enable(sums_clear || decide), .scan_enable(scan_enable), .gated_clk(sums_clk));

  // NODE REGISTERS
  // Each register loads in every cycle that its clock runs, so none needs a hold multiplexer.
  logic [255:0] read_word;
  logic [127:0] stage_four_llrs;
  logic [63:0]  stage_three_llrs;
  logic [31:0]  stage_two_llrs;
  logic [15:0]  stage_one_llrs;

  always_ff @(posedge read_clk) begin
    read_word <= capture_ram1 ? ram1_read_data : ram0_read_data;
  end

  always_ff @(posedge result_clk) begin
    result_llrs <= pe_results;
  end

  always_ff @(posedge half_clk) begin
    half_word <= result_llrs;
  end

  always_ff @(posedge four_clk) begin
    stage_four_llrs <= pe_results;
  end

  always_ff @(posedge three_clk) begin
    stage_three_llrs <= pe_results[63:0];
  end

  always_ff @(posedge two_clk) begin
    stage_two_llrs <= pe_results[31:0];
  end

  always_ff @(posedge one_clk) begin
    stage_one_llrs <= pe_results[15:0];
  end

  // PARTIAL SUMS
  logic [15:0] slice;
  logic [15:0] shifted_slice;
  logic [15:0] toggles;

  polar_partial_sums u_partial_sums (
    .clk         (sums_clk),
    .clear       (sums_clear),
    .pair        (decide_pair),
    .stage       (decide_stage),
    .toggles     (toggles),
    .slice_index (slice_index),
    .slice       (slice)
  );

  assign shifted_slice = slice >> {slice_offset, 2'b00};

  // PROCESSING ELEMENTS
  for (genvar p = 0; p < 16; p++) begin : g_pe
    logic [7:0] a;
    logic [7:0] b;

    always_comb begin
      a = read_word[8 * p +: 8];
      b = read_word[128 + 8 * p +: 8];
      if (p < 8 && operand_four) begin
        a = stage_four_llrs[8 * (p % 8) +: 8];
        b = stage_four_llrs[64 + 8 * (p % 8) +: 8];
      end
      if (p < 4 && operand_three) begin
        a = stage_three_llrs[8 * (p % 4) +: 8];
        b = stage_three_llrs[32 + 8 * (p % 4) +: 8];
      end
      if (p < 2 && operand_two) begin
        a = stage_two_llrs[8 * (p % 2) +: 8];
        b = stage_two_llrs[16 + 8 * (p % 2) +: 8];
      end
    end

    polar_pe u_pe (
      .a           (a),
      .b           (b),
      .g_select    (g_select),
      .partial_sum (shifted_slice[p]),
      .result      (pe_results[8 * p +: 8])
    );
  end

  // DECISIONS
  // A leaf pair decides from the stage-1 register. A rate-one node takes the sign bits of the node
  // register that its step loaded, so an LLR of 0 decides 0. The pair's frozen flags are looked up
  // in its PE cycle and registered, which keeps the table out of the leaf loop.
  logic [255:0] frozen_mask;
  logic         frozen_first;
  logic         frozen_second;
  logic         bit_first;
  logic         bit_second;
  logic [15:0]  signs;

  assign frozen_mask = decide_size ? FROZEN_80 : FROZEN_40;

  always_ff @(posedge clk) begin
    if (load_one) begin
      frozen_first <= frozen_mask[{decide_pair, 1'b0}];
      frozen_second <= frozen_mask[{decide_pair, 1'b1}];
    end
  end

  polar_leaf u_leaf (
    .a             (stage_one_llrs[7:0]),
    .b             (stage_one_llrs[15:8]),
    .frozen_first  (frozen_first),
    .frozen_second (frozen_second),
    .bit_first     (bit_first),
    .bit_second    (bit_second)
  );

  always_comb begin
    signs = '0;
    for (int i = 0; i < 16; i++) begin
      if (decide_stage[4]) begin
        signs[i] = stage_four_llrs[8 * i + 7];
      end
      if (decide_stage[3] && i < 8) begin
        signs[i] = stage_three_llrs[8 * i + 7];
      end
      if (decide_stage[2] && i < 4) begin
        signs[i] = stage_two_llrs[8 * i + 7];
      end
    end
  end

  // The leaf's decisions reach the toggles through one multiplexer, the last step of the leaf loop.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (decide_stage[1]) begin
        toggles[i] = (i % 2 == 1) ? bit_second : (bit_first ^ bit_second);
      end else if (decide_stage[2]) begin
        toggles[i] = signs[i % 4];
      end else if (decide_stage[3]) begin
        toggles[i] = signs[i % 8];
      end else begin
        toggles[i] = signs[i];
      end
    end
  end

  // DECISION REGISTER
  // A leaf pair keeps its f and g values, from which its bits follow, and a rate-one node its
  // bits u = beta G. The butterflies serve every stage because the unused sign bits are 0. They
  // sit in the decision cycle, off the leaf loop, because the 16-bit CRC step behind them
  // fills the commit cycle. The commit feeds the CRC and header register, so none of that logic
  // loads the leaf loop either.
  logic [7:0]  pair_f;
  logic [7:0]  pair_g;
  logic [15:0] transform;
  logic        commit;
  logic [4:1]  commit_stage;
  logic [15:0] commit_llrs;          // leaf: {g, f}; rate-one node: its bits, first in bit 0
  logic        commit_frozen_first;
  logic        commit_frozen_second;
  logic        commit_boundary;      // the 40-bit decode's last decision

  polar_pe u_pair_f (
    .a           (stage_one_llrs[7:0]),
    .b           (stage_one_llrs[15:8]),
    .g_select    (1'b0),
    .partial_sum (1'b0),
    .result      (pair_f)
  );

  polar_pe u_pair_g (
    .a           (stage_one_llrs[7:0]),
    .b           (stage_one_llrs[15:8]),
    .g_select    (1'b1),
    .partial_sum (bit_first),
    .result      (pair_g)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
    end else begin
      commit <= decide;
    end
  end

  always_comb begin
    transform = signs;
    for (int half = 1; half < 16; half *= 2) begin
      for (int i = 0; i < 16; i++) begin
        if ((i & half) == 0) begin
          transform[i] = transform[i] ^ transform[i + half];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      commit_stage <= decide_stage;
      commit_llrs <= decide_stage[1] ? {pair_g, pair_f} : transform;
      commit_frozen_first <= frozen_first;
      commit_frozen_second <= frozen_second;
      commit_boundary <= decide_last && !decide_size;
    end
  end

  // COMMIT
  // The bits leave in decoding order, first bit leftmost.
  logic        leaf_commit;
  logic        info_first;
  logic        info_second;
  logic [15:0] info_bits;
  logic [4:0]  info_width;           // one-hot: 1, 2, 4, 8 or 16 bits

  assign leaf_commit = commit && commit_stage[1];
  assign info_first = leaf_commit && !commit_frozen_first;
  assign info_second = leaf_commit && !commit_frozen_second;

  always_comb begin
    info_bits = '0;
    if (commit_stage[1]) begin
      info_bits[15] = info_first ? commit_llrs[7] : commit_llrs[15];
      info_bits[14] = commit_llrs[15];
    end else begin
      for (int i = 0; i < 16; i++) begin
        info_bits[15 - i] = commit_llrs[i];
      end
    end
  end

  assign info_width = {commit && commit_stage[4],
                       commit && commit_stage[3],
                       commit && commit_stage[2],
                       info_first && info_second,
                       info_first != info_second};

  // SIZE OUTCOME
  // The 40-bit result is kept two cycles after that decode's last decision, and the header
  // register, the quality fields and the CRC then start again for the 80-bit decode.
  logic [15:0] remainder;
  logic        boundary;
  logic        pass_now;
  logic        restart;
  logic        passed_40;
  logic [39:0] kept_bits;
  logic [6:0]  kept_magnitude;
  logic [1:0]  kept_disagreements;

  assign sums_clear = start || (commit && commit_boundary);
  assign pass_now = remainder == 16'd0 && active_enough_llrs;
  assign restart = start || boundary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary <= 1'b0;
    end else begin
      boundary <= commit && commit_boundary;
    end
  end

  // HEADER BITS
  logic [95:0] block_bits;           // header then CRC, first bit deepest

  always_ff @(posedge clk) begin
    if (restart) begin
      block_bits <= '0;
    end else begin
      if (info_width[0]) begin
        block_bits <= {block_bits[94:0], info_bits[15]};
      end
      if (info_width[1]) begin
        block_bits <= {block_bits[93:0], info_bits[15:14]};
      end
      if (info_width[2]) begin
        block_bits <= {block_bits[91:0], info_bits[15:12]};
      end
      if (info_width[3]) begin
        block_bits <= {block_bits[87:0], info_bits[15:8]};
      end
      if (info_width[4]) begin
        block_bits <= {block_bits[79:0], info_bits};
      end
    end
  end

  // CRC
  crc16 u_crc (
    .clk       (clk),
    .clear     (start || boundary),
    .width     (info_width),
    .data      (info_bits),
    .remainder (remainder)
  );

  // QUALITY
  // Only leaf pairs enter the minimum magnitude, so its comparators stay two.
  logic [7:0] leaf_f;
  logic [7:0] leaf_g;
  logic [6:0] magnitude_first;
  logic [6:0] magnitude_second;
  logic [6:0] minimum_magnitude;
  logic [6:0] minimum_next;
  logic [1:0] disagreements;
  logic [2:0] disagreements_sum;

  assign leaf_f = commit_llrs[7:0];
  assign leaf_g = commit_llrs[15:8];
  assign magnitude_first = leaf_f[7] ? 7'(-leaf_f) : leaf_f[6:0];
  assign magnitude_second = leaf_g[7] ? 7'(-leaf_g) : leaf_g[6:0];

  always_comb begin
    minimum_next = minimum_magnitude;
    if (info_first && magnitude_first < minimum_next) begin
      minimum_next = magnitude_first;
    end
    if (info_second && magnitude_second < minimum_next) begin
      minimum_next = magnitude_second;
    end
  end

  assign disagreements_sum = {1'b0, disagreements}
                           + {2'b00, leaf_commit && commit_frozen_first && leaf_f[7]}
                           + {2'b00, leaf_commit && commit_frozen_second && leaf_g[7]};

  always_ff @(posedge clk) begin
    if (restart) begin
      minimum_magnitude <= 7'd127;
      disagreements <= 2'd0;
    end else begin
      minimum_magnitude <= minimum_next;
      disagreements <= disagreements_sum[2] ? 2'd3 : disagreements_sum[1:0];
    end
  end

  // KEPT 40-BIT RESULT
  always_ff @(posedge clk) begin
    if (start) begin
      passed_40 <= 1'b0;
    end else if (boundary) begin
      passed_40 <= pass_now;
    end
  end

  always_ff @(posedge clk) begin
    if (boundary) begin
      kept_bits <= block_bits[55:16];
      kept_magnitude <= minimum_magnitude;
      kept_disagreements <= disagreements;
    end
  end

  // RESULT
  // When both sizes pass, the decode with fewer frozen disagreements is reported, then the one with
  // the larger minimum magnitude, then 40 bits, because a decode at the wrong size that passes by
  // chance shows them. A header with too few nonzero channel LLRs passes at neither size, and
  // without a 40-bit report the word is the 80-bit result, passed or not.
  logic report_40;

  assign report_40 = passed_40 && (!pass_now
                                || kept_disagreements < disagreements
                                || (kept_disagreements == disagreements && kept_magnitude >= minimum_magnitude));
  assign result_word = report_40 ? {kept_disagreements, kept_magnitude, active_tag, 2'b10, 40'd0, kept_bits}
                                 : {disagreements, minimum_magnitude, active_tag, pass_now, 1'b1, block_bits[95:16]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      result_valid <= 1'b0;
      event_header <= 1'b0;
      event_crc_fail <= 1'b0;
    end else begin
      finishing <= done;
      if (finishing) begin
        result_valid <= 1'b1;
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
      event_header <= result_valid && result_ready;
      event_crc_fail <= result_valid && result_ready && !report_40 && !pass_now;
    end
  end

endmodule
