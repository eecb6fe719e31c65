// Undoes the polar rate matching of both header sizes into a slot of two channel regions in llr_ram0.
module rate_recovery (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         llr_start,
  input  logic [4:0]   llr_tag,
  input  logic         llr_valid,
  input  logic [5:0]   llr_real,
  input  logic [5:0]   llr_imag,
  input  logic         llr_last,
  input  logic         llr_abort,
  output logic         llr_ready,
  output logic         block_open,

  output logic         rr_request,
  output logic         rr_write,
  output logic [5:0]   rr_address,
  output logic [255:0] rr_write_data,
  input  logic         rr_grant,
  input  logic [255:0] rr_read_data,

  output logic         region_valid,
  output logic         region_id,
  output logic [4:0]   region_tag,
  output logic         region_enough_llrs,
  input  logic         region_accept,
  input  logic         region_release,
  input  logic         release_region
);

  localparam logic [6:0] LAST_PAIR = 7'd97;
  localparam logic [7:0] SHORTENED_FILL = 8'd127;

  // 3GPP TS 38.212 sub-block interleaver pattern
  function automatic logic [4:0] subblock_pattern(input logic [4:0] index);
    case (index)
      5'd0: return 5'd0;
      5'd1: return 5'd1;
      5'd2: return 5'd2;
      5'd3: return 5'd4;
      5'd4: return 5'd3;
      5'd5: return 5'd5;
      5'd6: return 5'd6;
      5'd7: return 5'd7;
      5'd8: return 5'd8;
      5'd9: return 5'd16;
      5'd10: return 5'd9;
      5'd11: return 5'd17;
      5'd12: return 5'd10;
      5'd13: return 5'd18;
      5'd14: return 5'd11;
      5'd15: return 5'd19;
      5'd16: return 5'd12;
      5'd17: return 5'd20;
      5'd18: return 5'd13;
      5'd19: return 5'd21;
      5'd20: return 5'd14;
      5'd21: return 5'd22;
      5'd22: return 5'd15;
      5'd23: return 5'd23;
      5'd24: return 5'd24;
      5'd25: return 5'd25;
      5'd26: return 5'd26;
      5'd27: return 5'd28;
      5'd28: return 5'd27;
      5'd29: return 5'd29;
      5'd30: return 5'd30;
      default: return 5'd31;
    endcase
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    PRESET,
    COLLECT,
    FINISH,
    HANDOVER
  } state_t;

  typedef enum logic {
    MERGE_READ,
    MERGE_WRITE
  } merge_step_t;

  state_t       state;
  logic         slot;              // slot of the block in progress
  logic [1:0]   busy;
  logic [4:0]   tag;
  logic [3:0]   preset_word;       // 40-bit region words, then 80-bit region words
  logic [6:0]   pair;              // data subcarrier of the next pair
  logic [47:0]  history;           // the last six coded LLRs, oldest in the low byte
  logic         merge_valid;
  merge_step_t  merge_step;
  logic         merge_layout;      // 0 for the 40-bit region, 1 for the 80-bit region
  logic [4:0]   merge_subblock;    // mother-code sub-block
  logic [63:0]  merge_bytes;
  logic [255:0] merge_word;        // the word read, with the sub-block in its quarter
  logic         second_merge;      // the 80-bit merge of the last pair waits

  // PAIR INTAKE
  // Pair k holds coded bits 2k and 2k + 1, at buffer positions 2k + 60 of the 40-bit layout and
  // 2k of the 80-bit layout. Either way a buffer sub-block ends with the pair that brings its
  // last coded bit, and its 8 LLRs are then the newest 8: pairs 4m + 1 close a 40-bit sub-block
  // and pairs 4m + 3 an 80-bit one. The history starts at 0, the fill of the punctured positions
  // ahead of coded bit 0.
  logic        take;
  logic        completing;
  logic        final_pair;
  logic [63:0] window;
  logic [4:0]  buffer_subblock;

  assign final_pair = pair == LAST_PAIR;
  assign completing = pair[0];
  assign window = {{{2{llr_imag[5]}}, llr_imag}, {{2{llr_real[5]}}, llr_real}, history};
  assign buffer_subblock = pair[1] ? pair[6:2] : pair[6:2] + 5'd7;

  always_comb begin
    case (state)
      IDLE: llr_ready = !busy[slot];
      COLLECT: llr_ready = !(completing && merge_valid);
      default: llr_ready = 1'b0;
    endcase
  end

  assign take = llr_valid && llr_ready && state == COLLECT && !llr_abort;
  assign block_open = state != IDLE;

  always_ff @(posedge clk) begin
    if (rst_n && take) begin
      assert (llr_last == final_pair);
    end
  end

  // BLOCK CONTROL
  logic start_block;
  logic abort_block;
  logic merge_done;

  assign start_block = llr_start && llr_ready && (state == IDLE || state == COLLECT);
  assign abort_block = llr_abort && llr_ready && state == COLLECT;
  assign merge_done = merge_valid && merge_step == MERGE_WRITE && rr_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      slot <= 1'b0;
      preset_word <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_block) begin
            state <= PRESET;
            preset_word <= '0;
          end
        end
        PRESET: begin
          if (rr_grant) begin
            preset_word <= preset_word + 4'd1;
            if (preset_word == 4'd15) begin
              state <= COLLECT;
            end
          end
        end
        COLLECT: begin
          if (start_block) begin
            state <= PRESET;
            preset_word <= '0;
          end else if (abort_block) begin
            state <= IDLE;
          end else if (take && final_pair) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (merge_done && !second_merge) begin
            state <= HANDOVER;
          end
        end
        default: begin
          if (region_accept) begin
            state <= IDLE;
            slot <= !slot;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_block) begin
      tag <= llr_tag;
    end
  end

  // SLOT OWNERSHIP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (start_block && slot == 1'(s)) begin
          busy[s] <= 1'b1;
        end else if (abort_block && slot == 1'(s)) begin
          busy[s] <= 1'b0;
        end else if (region_release && release_region == 1'(s)) begin
          busy[s] <= 1'b0;
        end
      end
    end
  end

  assign region_valid = state == HANDOVER;
  assign region_id = slot;
  assign region_tag = tag;

  // NONZERO LLRS
  // The count holds from the last pair until the next block starts, which is after the handover.
  logic [7:0] nonzero_count;

  always_ff @(posedge clk) begin
    if (start_block) begin
      nonzero_count <= '0;
    end else if (take) begin
      nonzero_count <= nonzero_count + 8'(llr_real != '0) + 8'(llr_imag != '0);
    end
  end

  assign region_enough_llrs = nonzero_count >= 8'(tarland_pkg::NONZERO_LLR_MINIMUM);

  // COLLECTOR
  always_ff @(posedge clk) begin
    if (start_block) begin
      pair <= '0;
      history <= '0;
    end else if (take) begin
      pair <= pair + 7'd1;
      history <= window[63:16];
    end
  end

  // READ-MODIFY-WRITE
  // The last pair closes a sub-block of each layout. The 40-bit one goes first, and the 80-bit one,
  // buffer sub-block 24, then takes the last four LLRs from the history with four shortened
  // positions behind them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_step <= MERGE_READ;
      second_merge <= 1'b0;
    end else if (start_block || abort_block) begin
      merge_valid <= 1'b0;
      merge_step <= MERGE_READ;
      second_merge <= 1'b0;
    end else if (take && completing) begin
      merge_valid <= 1'b1;
      merge_step <= MERGE_READ;
      second_merge <= final_pair;
    end else if (merge_valid) begin
      case (merge_step)
        MERGE_READ: begin
          if (rr_grant) begin
            merge_step <= MERGE_WRITE;
          end
        end
        default: begin
          merge_step <= MERGE_READ;
          if (rr_grant) begin
            merge_valid <= second_merge;
            second_merge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The sub-block drives rr_address, so it has a reset value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_subblock <= '0;
      merge_layout <= 1'b0;
    end else if (take && completing) begin
      merge_subblock <= subblock_pattern(buffer_subblock);
      merge_layout <= pair[1] && !final_pair;
    end else if (merge_done && second_merge) begin
      merge_subblock <= subblock_pattern(5'd24);
      merge_layout <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && completing) begin
      merge_bytes <= window;
    end else if (merge_done && second_merge) begin
      merge_bytes <= {{4{SHORTENED_FILL}}, history[47:16]};
    end
  end

  // Word (q mod 16) / 2 of the region holds sub-block q in lanes 8 (q mod 2)
  // upwards, in the upper half when q >= 16. The write goes out in the cycle after the read,
  // straight from the memory output, so the word needs no register. When the decoder takes that
  // cycle the read data is lost and the merge reads again.
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      if ({merge_subblock[4], merge_subblock[0]} == 2'(quarter))
        merge_word[64 * quarter +: 64] = merge_bytes;
      else
        merge_word[64 * quarter +: 64] = rr_read_data[64 * quarter +: 64];
    end
  end

  // ARBITER REQUESTS
  // Punctured positions carry no information (0) and shortened ones are known zero bits (+127).
  always_comb begin
    rr_request = 1'b0;
    rr_write = 1'b0;
    rr_address = {1'b0, slot, merge_layout, merge_subblock[3:1]};
    rr_write_data = merge_word;
    if (state == PRESET) begin
      rr_request = 1'b1;
      rr_write = 1'b1;
      rr_address = {1'b0, slot, preset_word};
      rr_write_data = preset_word[3] ? {32{SHORTENED_FILL}} : '0;
    end else if (merge_valid) begin
      rr_request = 1'b1;
      rr_write = merge_step == MERGE_WRITE;
    end
  end

endmodule
