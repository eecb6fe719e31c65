// Read-back pass over the subcarrier RAM, one block position at a time.
module header_reader (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [6:0] write_address,
  input  logic [7:0] descriptor_flags,
  input  logic       event_space,     // the event FIFO can reserve an entry
  input  logic       block_open,      // rate recovery holds a block
  input  logic       header_waiting,  // the decoder holds a header that has not started

  output logic       read_request,
  input  logic       read_grant,
  output logic [6:0] read_address,
  output logic       word_taken,
  output logic       event_reserve,   // this read will write one event

  output logic       issue_descriptor, // a granted read, data in the next cycle
  output logic       issue_estimate,
  output logic       issue_data,
  output logic       issue_last,
  output logic       issue_abort,
  output logic [3:0] issue_dmrs
);

  localparam int DMRS_COUNT = 14;
  localparam int DATA_FIRST = 15;
  localparam int BLOCK_LAST = 112;

  logic [6:0] pointer;             // next word of the block stream
  logic [6:0] base;                // address of the block's descriptor
  logic       in_block;
  logic [6:0] position;            // block position of the word at pointer
  logic [2:0] phase;               // data subcarrier index mod 7
  logic [3:0] dmrs;                // DMRS that the next data subcarrier uses
  logic       estimate_loaded;
  logic       data_read;           // a data read in the previous cycle

  logic available;
  logic next_descriptor;
  logic skip;
  logic want_estimate;
  logic want_data;
  logic want_descriptor;
  logic previous_started;

  assign available = pointer != write_address;
  assign next_descriptor = descriptor_flags[pointer[2:0]];

  // A block opens only once the header before it has started decoding. A descriptor inside a
  // block cuts that block, which is never handed over, so it passes at once.
  assign previous_started = in_block || (!block_open && !header_waiting);
  assign want_descriptor = available && next_descriptor && event_space && previous_started;
  assign skip = available && !next_descriptor && in_block
             && position <= 7'(DMRS_COUNT);
  assign want_estimate = available && !next_descriptor && in_block
                      && position >= 7'(DATA_FIRST) && !estimate_loaded;
  assign want_data = available && !next_descriptor && in_block
                  && position >= 7'(DATA_FIRST) && estimate_loaded && event_space;

  // The combiner spends two cycles on each data subcarrier, one an antenna.
  assign read_request = (want_descriptor || want_estimate || want_data) && !data_read;
  assign read_address = want_estimate ? base + 7'd1 + 7'(dmrs) : pointer;
  assign word_taken = skip || (read_grant && !want_estimate);
  assign event_reserve = read_grant && !want_estimate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      base <= '0;
      in_block <= 1'b0;
      position <= '0;
      phase <= '0;
      dmrs <= '0;
      estimate_loaded <= 1'b0;
    end else if (skip) begin
      pointer <= pointer + 7'd1;
      position <= position + 7'd1;
    end else if (read_grant && want_descriptor) begin
      pointer <= pointer + 7'd1;
      base <= pointer;
      in_block <= 1'b1;
      position <= 7'd1;
      phase <= '0;
      dmrs <= '0;
      estimate_loaded <= 1'b0;
    end else if (read_grant && want_estimate) begin
      estimate_loaded <= 1'b1;
    end else if (read_grant && want_data) begin
      pointer <= pointer + 7'd1;
      position <= position + 7'd1;
      if (position == 7'(BLOCK_LAST)) begin
        in_block <= 1'b0;
      end
      if (phase == 3'd6) begin
        phase <= '0;
        dmrs <= dmrs + 4'd1;
        estimate_loaded <= 1'b0;
      end else begin
        phase <= phase + 3'd1;
      end
    end
  end

  // ISSUE SIDEBAND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_descriptor <= 1'b0;
      issue_estimate <= 1'b0;
      issue_data <= 1'b0;
    end else begin
      issue_descriptor <= read_grant && want_descriptor;
      issue_estimate <= read_grant && want_estimate;
      issue_data <= read_grant && want_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_read <= 1'b0;
    end else begin
      data_read <= read_grant && want_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      issue_last <= position == 7'(BLOCK_LAST);
      issue_abort <= in_block;
      issue_dmrs <= dmrs;
    end
  end

endmodule
