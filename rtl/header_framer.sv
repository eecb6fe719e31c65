// Subcarrier port, block framing and the write side of the subcarrier RAM.
module header_framer (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        rst_n,

  input  logic        subcarrier_valid,
  input  logic [47:0] subcarrier_data,
  output logic        subcarrier_ready,
  input  logic [4:0]  llr_shift,
  input  logic        settings_loaded,

  output logic        write_request,
  output logic        write_urgent,     // both stages hold a word
  input  logic        write_grant,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic [7:0]  descriptor_flags, // by write_address[2:0]
  input  logic        word_taken,

  output logic        event_descriptor_error,
  output logic        event_header_cut
);

  localparam logic [31:0] MARKER = 32'h9D4E_2B71;
  localparam int BLOCK_TRANSFERS = 113;
  localparam int MAX_BACKLOG = 3;

  // PORT STAGE
  logic        port_valid;
  logic [47:0] port_data;
  logic [4:0]  port_shift;
  logic        accept;

  assign accept = subcarrier_valid && subcarrier_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      port_data  <= subcarrier_data;
      port_shift <= llr_shift;
    end
  end

  // FRAMING
  logic       in_block;
  logic       expect_descriptor;
  logic [6:0] count;               // transfers of the block so far
  logic       marker;
  logic       valid_descriptor;
  logic       keep;
  logic       cut;
  logic       descriptor_error;
  logic       consume;
  logic [47:0] framed_data;

  assign marker = port_data[47:16] == MARKER;
  assign valid_descriptor = marker && port_data[15:6] == '0;
  assign cut = in_block && marker;
  assign keep = valid_descriptor || (in_block && !marker);
  assign descriptor_error = (marker && !valid_descriptor)
                         || (expect_descriptor && !marker);

  always_comb begin
    framed_data = '0;
    if (valid_descriptor) begin
      framed_data[4:0]  = port_data[4:0];
      framed_data[10:6] = port_shift;
    end else begin
      framed_data = port_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      expect_descriptor <= 1'b0;
      count <= '0;
    end else if (consume) begin
      if (valid_descriptor) begin
        in_block <= 1'b1;
        expect_descriptor <= 1'b0;
        count <= 7'd1;
      end else if (keep) begin
        count <= count + 7'd1;
        if (count == 7'(BLOCK_TRANSFERS - 1)) begin
          in_block <= 1'b0;
          expect_descriptor <= 1'b1;
        end
      end else begin
        in_block <= 1'b0;
        expect_descriptor <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_descriptor_error <= 1'b0;
      event_header_cut <= 1'b0;
    end else begin
      event_descriptor_error <= consume && descriptor_error;
      event_header_cut <= consume && cut;
    end
  end

  // HOLD STAGE
  logic        hold_valid;
  logic [47:0] hold_data;
  logic        hold_descriptor;
  logic        port_write;
  logic        hold_load;

  // The hold stage is written first, so the RAM sees words in arrival order.
  assign port_write = port_valid && keep && !hold_valid;
  assign write_request = hold_valid || port_write;
  assign write_urgent = hold_valid && port_valid;
  assign write_data = {16'b0, hold_valid ? hold_data : framed_data};
  assign hold_load = port_valid && keep && (hold_valid ? write_grant : !write_grant);
  assign consume = port_valid && (!keep || !hold_valid || write_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (write_grant) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_data <= framed_data;
      hold_descriptor <= valid_descriptor;
    end
  end

  // WRITE POINTER
  logic written_descriptor;

  assign written_descriptor = hold_valid ? hold_descriptor : valid_descriptor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      descriptor_flags <= '0;
    end else if (write_grant) begin
      write_address <= write_address + 7'd1;
      descriptor_flags[write_address[2:0]] <= written_descriptor;
    end
  end

  // READY
  // Ready counts a transfer in every cycle in which it was high, whether or
  // not one came, so subcarrier_valid reaches no further than the port flops
  // and the backlog counter.
  logic [2:0] backlog;             // kept words not yet taken by the pass
  logic [2:0] backlog_next;
  logic [2:0] backlog_bound;
  logic       port_valid_next;
  logic       port_valid_bound;
  logic       hold_valid_next;
  logic [2:0] backlog_left;

  always_comb begin
    backlog_left = backlog;
    if (consume && !keep) begin
      backlog_left = backlog_left - 3'd1;
    end
    if (word_taken) begin
      backlog_left = backlog_left - 3'd1;
    end
  end

  assign backlog_next = backlog_left + 3'(accept);
  assign backlog_bound = backlog_left + 3'(subcarrier_ready);
  assign port_valid_next = accept || (port_valid && !consume);
  assign port_valid_bound = subcarrier_ready || (port_valid && !consume);
  assign hold_valid_next = hold_load || (hold_valid && !write_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
    end else begin
      backlog <= backlog_next;
    end
  end

  // Ready waits for the first settings load after a core reset. The flag is cleared by rst_n
  // one edge after the port flops reset, so rst_n gates ready too, or a one-edge reset pulse
  // would let ready rise on the flag's old value.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_valid <= 1'b0;
      subcarrier_ready <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      subcarrier_ready <= backlog_bound <= 3'(MAX_BACKLOG)
                       && !(port_valid_bound && hold_valid_next)
                       && settings_loaded && rst_n;
    end
  end

endmodule
