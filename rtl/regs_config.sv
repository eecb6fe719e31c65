// Register port, setting registers and the cfg_clk ends of the register crossings.
module regs_config (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_up,
  input  logic        core_idle,
  output logic        cfg_up,
  output logic        cfg_idle,

  output logic        commit_toggle,
  input  logic        commit_ack,
  output logic        clear_toggle,
  output logic [1:0]  clear_select,
  input  logic        clear_ack,
  output logic        read_toggle,
  output logic [2:0]  read_select,
  input  logic        read_ack,
  input  logic [31:0] snapshot,

  output logic [31:0] stream_enable,
  output logic [7:0]  threshold_high,
  output logic [7:0]  threshold_low,
  output logic [7:0]  plateau_length,
  output logic [15:0] holdoff,
  output logic [63:0] stf_signs,
  output logic [31:0] occupied_mask,
  output logic [4:0]  llr_shift
);

  localparam logic [4:0] INDEX_IDENTITY = 5'd0;
  localparam logic [4:0] INDEX_PARAMETERS = 5'd1;
  localparam logic [4:0] INDEX_STATUS = 5'd2;
  localparam logic [4:0] INDEX_COMMIT = 5'd3;
  localparam logic [4:0] INDEX_CLEAR = 5'd4;
  localparam logic [4:0] INDEX_STREAM_ENABLE = 5'd8;
  localparam logic [4:0] INDEX_THRESHOLD = 5'd9;
  localparam logic [4:0] INDEX_PLATEAU_LENGTH = 5'd10;
  localparam logic [4:0] INDEX_HOLDOFF = 5'd11;
  localparam logic [4:0] INDEX_STF_SIGNS_LOW = 5'd12;
  localparam logic [4:0] INDEX_STF_SIGNS_HIGH = 5'd13;
  localparam logic [4:0] INDEX_OCCUPIED_MASK = 5'd14;
  localparam logic [4:0] INDEX_LLR_SHIFT = 5'd15;
  localparam logic [4:0] INDEX_STICKY = 5'd16;
  localparam logic [4:0] INDEX_LAST_COUNTER = 5'd22;

  localparam logic [31:0] PARAMETERS = {8'(tarland_pkg::PES), 8'(tarland_pkg::SLOTS),
                                        8'(tarland_pkg::STREAMS), 8'(tarland_pkg::LANES)};

  // PORT INPUT FLOPS
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      request <= 1'b0;
    else
      request <= reg_req;
  end

  always_ff @(posedge clk) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_data <= reg_wdata;
  end

  // LINK STATE
  logic core_up_seen;
  logic core_idle_seen;
  logic active;
  logic settled;

  sync_2ff core_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_up),
    .q     (core_up_seen)
  );

  sync_2ff core_idle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_idle),
    .q     (core_idle_seen)
  );

  // cfg_up rises only once the core has been seen idle, so the core always notices a cfg reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_up <= 1'b0;
      cfg_idle <= 1'b1;
    end
    else begin
      if (core_idle_seen)
        cfg_up <= 1'b1;
      cfg_idle <= !(cfg_up && core_up_seen);
    end
  end

  assign active = !cfg_idle && core_up_seen;

  // Hold requests while the link is changing state, so a status read never takes the
  // reset answer from a core that is running.
  assign settled = cfg_up && !(cfg_idle && core_up_seen);

  // ACKNOWLEDGE RECEIVERS
  logic commit_ack_seen;
  logic commit_done;
  logic clear_ack_seen;
  logic clear_done;
  logic read_ack_seen;
  logic read_done;

  regs_receiver commit_receiver (
    .clk     (clk),
    .active  (active),
    .toggle  (commit_ack),
    .seen    (commit_ack_seen),
    .arrived (commit_done)
  );

  regs_receiver clear_receiver (
    .clk     (clk),
    .active  (active),
    .toggle  (clear_ack),
    .seen    (clear_ack_seen),
    .arrived (clear_done)
  );

  regs_receiver read_receiver (
    .clk     (clk),
    .active  (active),
    .toggle  (read_ack),
    .seen    (read_ack_seen),
    .arrived (read_done)
  );

  // ADDRESS DECODE
  logic       mapped;
  logic [4:0] index;
  logic       is_status;
  logic       crossing;

  assign mapped = request_address[15:7] == '0 && request_address[1:0] == 2'b00;
  assign index = request_address[6:2];
  assign is_status = mapped && index >= INDEX_STICKY && index <= INDEX_LAST_COUNTER;

  always_comb begin
    if (request_write)
      crossing = mapped && (index == INDEX_COMMIT || index == INDEX_CLEAR);
    else
      crossing = is_status;
  end

  // TRANSACTION CONTROL
  logic was_active;
  logic served;
  logic waiting;
  logic force_commit;
  logic outstanding;
  logic accept;
  logic start_crossing;
  logic finish_local;
  logic finish_crossing;
  logic write_local;

  assign force_commit = active && !was_active;
  assign outstanding = commit_toggle != commit_ack_seen || clear_toggle != clear_ack_seen
                       || read_toggle != read_ack_seen;
  assign accept = request && !served && !waiting && settled && !force_commit && !outstanding;
  assign start_crossing = accept && crossing && active;
  assign finish_local = accept && !(crossing && active);
  assign finish_crossing = waiting && (commit_done || clear_done || read_done || !active);
  assign write_local = finish_local && request_write && mapped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      was_active <= 1'b0;
      served <= 1'b0;
      waiting <= 1'b0;
    end
    else begin
      was_active <= active;

      if (finish_local || finish_crossing)
        served <= 1'b1;
      else if (!request)
        served <= 1'b0;

      if (start_crossing)
        waiting <= 1'b1;
      else if (finish_crossing)
        waiting <= 1'b0;
    end
  end

  // TOGGLE SOURCES
  always_ff @(posedge clk) begin
    if (!active) begin
      commit_toggle <= 1'b0;
      clear_toggle <= 1'b0;
      read_toggle <= 1'b0;
    end
    else begin
      if (force_commit || (start_crossing && request_write && index == INDEX_COMMIT))
        commit_toggle <= !commit_toggle;
      if (start_crossing && request_write && index == INDEX_CLEAR)
        clear_toggle <= !clear_toggle;
      if (start_crossing && !request_write)
        read_toggle <= !read_toggle;
    end
  end

  // Held for the core while the toggle is outstanding.
  always_ff @(posedge clk) begin
    if (start_crossing && request_write && index == INDEX_CLEAR)
      clear_select <= request_data[1:0];
    if (start_crossing && !request_write)
      read_select <= 3'(index - INDEX_STICKY);
  end

  // SETTING REGISTERS
  logic commit_needed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_enable <= tarland_pkg::STREAM_ENABLE_RESET;
      threshold_high <= tarland_pkg::THRESHOLD_HIGH_RESET;
      threshold_low <= tarland_pkg::THRESHOLD_LOW_RESET;
      plateau_length <= tarland_pkg::PLATEAU_LENGTH_RESET;
      holdoff <= tarland_pkg::HOLDOFF_RESET;
      stf_signs <= stf_pkg::STF_SIGNS_RESET;
      occupied_mask <= stf_pkg::OCCUPIED_MASK_RESET;
      llr_shift <= tarland_pkg::LLR_SHIFT_RESET;
    end
    else if (write_local) begin
      case (index)
        INDEX_STREAM_ENABLE:
          stream_enable <= request_data;
        INDEX_THRESHOLD: begin
          threshold_high <= request_data[7:0];
          threshold_low <= request_data[15:8];
        end
        INDEX_PLATEAU_LENGTH:
          plateau_length <= request_data[7:0];
        INDEX_HOLDOFF:
          holdoff <= request_data[15:0];
        INDEX_STF_SIGNS_LOW:
          stf_signs[31:0] <= request_data;
        INDEX_STF_SIGNS_HIGH:
          stf_signs[63:32] <= request_data;
        INDEX_OCCUPIED_MASK:
          occupied_mask <= request_data;
        INDEX_LLR_SHIFT:
          llr_shift <= request_data[4:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_needed <= 1'b0;
    else if (write_local && index >= INDEX_STREAM_ENABLE && index <= INDEX_LLR_SHIFT)
      commit_needed <= 1'b1;
    else if (commit_done)
      commit_needed <= 1'b0;
  end

  // READ DATA
  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    if (mapped) begin
      case (index)
        INDEX_IDENTITY:
          local_data = tarland_pkg::IDENTITY;
        INDEX_PARAMETERS:
          local_data = PARAMETERS;
        INDEX_STATUS:
          local_data = {30'd0, commit_needed, active};
        INDEX_STREAM_ENABLE:
          local_data = stream_enable;
        INDEX_THRESHOLD:
          local_data = {16'd0, threshold_low, threshold_high};
        INDEX_PLATEAU_LENGTH:
          local_data = {24'd0, plateau_length};
        INDEX_HOLDOFF:
          local_data = {16'd0, holdoff};
        INDEX_STF_SIGNS_LOW:
          local_data = stf_signs[31:0];
        INDEX_STF_SIGNS_HIGH:
          local_data = stf_signs[63:32];
        INDEX_OCCUPIED_MASK:
          local_data = occupied_mask;
        INDEX_LLR_SHIFT:
          local_data = {27'd0, llr_shift};
        default:
          local_data = '0;
      endcase
    end
  end

  // PORT OUTPUT FLOPS
  // After a reset pulse of one edge the port flops run again at the edge at which rst_n resets
  // the transaction control, so rst_n gates their inputs: a request cut by the reset is not
  // acknowledged then, and is served once after the reset if reg_req is still high.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
    else begin
      reg_ack <= rst_n && (finish_local || finish_crossing);
      if (rst_n && finish_local && !request_write)
        reg_rdata <= local_data;
      else if (rst_n && read_done)
        reg_rdata <= snapshot;
      else
        reg_rdata <= '0;
    end
  end

endmodule
