// Behavioural capture unit for the refinement bench, with slots filled from case files.
module capture_standin #(
  parameter int CASES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  int          grant_percent,
  input  int          denial_burst,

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

  output int          slot_case [4],
  output int          cases_loaded,
  input  int          case_limit
);

  logic [63:0] meta [CASES*8];
  logic [23:0] samples [CASES*192];

  typedef enum logic [1:0] {FREE, FULL, TAKEN} slot_state_t;
  slot_state_t state [4];
  int          fill_delay [4];

  initial begin
    string directory;
    if (!$value$plusargs("cases=%s", directory))
      directory = "build/refine/cases";
    $readmemh({directory, "/meta.hex"}, meta);
    $readmemh({directory, "/samples.hex"}, samples);
  end

  // SLOT OFFER

  always_comb begin
    slot_ready = 1'b0;
    slot_id = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (state[s] == FULL) begin
        slot_ready = 1'b1;
        slot_id = 2'(s);
      end
    end
  end

  assign slot_stream = meta[slot_case[slot_id]*8][4:0];
  assign slot_count = meta[slot_case[slot_id]*8+1][23:0];
  assign slot_p_i = meta[slot_case[slot_id]*8+2][23:0];
  assign slot_p_q = meta[slot_case[slot_id]*8+3][23:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        state[s] <= FREE;
        fill_delay[s] <= 20 + 37 * s;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (state[s] == FREE) begin
          if (fill_delay[s] > 0) begin
            fill_delay[s] <= fill_delay[s] - 1;
          end else if (cases_loaded < case_limit) begin
            state[s] <= FULL;
            slot_case[s] <= cases_loaded;
            cases_loaded = cases_loaded + 1;
          end
        end
      end
      if (slot_ready && slot_take)
        state[slot_id] <= TAKEN;
      if (slot_release) begin
        if (state[release_id] != TAKEN)
          $error("slot %0d released while not taken", release_id);
        state[release_id] <= FREE;
        fill_delay[release_id] <= $urandom_range(0, 300);
      end
    end
  end

  // READS

  int          denied;
  logic        grant_allowed;
  logic [1:0]  pending_slot;
  logic [7:0]  pending_index;
  logic        pending_valid;

  assign capture_grant = capture_read && grant_allowed && denied == 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      capture_valid <= 1'b0;
      denied <= 0;
      grant_allowed <= 1'b0;
    end else begin
      grant_allowed <= $urandom_range(0, 99) < grant_percent;
      if (denied > 0)
        denied <= denied - 1;
      else if (denial_burst > 0 && $urandom_range(0, 199) == 0)
        denied <= denial_burst;
      if (capture_read && (state[capture_slot] != TAKEN || capture_index > 8'd191))
        $error("read of slot %0d index %0d outside a taken slot", capture_slot, capture_index);
      pending_valid <= capture_grant;
      pending_slot <= capture_slot;
      pending_index <= capture_index;
      capture_valid <= pending_valid;
      capture_sample <= pending_valid ? samples[slot_case[pending_slot]*192 + int'(pending_index)] : 24'hxxxxxx;
    end
  end

endmodule
