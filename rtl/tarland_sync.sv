// Tarland-SYNC top level: DECT NR+ preamble synchronizer and control-header decoder.
module tarland_sync (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  // SAMPLES
  input  logic        sample_valid,
  input  logic [23:0] sample_data,
  input  logic [4:0]  sample_tag,

  // SYNC RESULTS
  output logic        sync_valid,
  output logic [63:0] sync_data,
  input  logic        sync_ready,

  // HEADER SUBCARRIERS
  input  logic        subcarrier_valid,
  input  logic [47:0] subcarrier_data,
  output logic        subcarrier_ready,

  // FORMAT FIELDS
  output logic        format_valid,
  output logic [95:0] format_data,
  input  logic        format_ready,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // SCAN
  input  logic        scan_enable,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,   // joined to the chains when they are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // RESETS
  logic core_port_rst_n;
  logic core_logic_rst_n;
  logic cfg_port_rst_n;
  logic cfg_logic_rst_n;

  reset_sync core_reset (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .scan_mode  (scan_mode),
    .port_rst_n (core_port_rst_n),
    .rst_n      (core_logic_rst_n)
  );

  reset_sync cfg_reset (
    .clk        (cfg_clk),
    .rst_in_n   (cfg_rst_n),
    .scan_mode  (scan_mode),
    .port_rst_n (cfg_port_rst_n),
    .rst_n      (cfg_logic_rst_n)
  );

  // REGISTER FILE
  logic [31:0] stream_enable;
  logic [7:0]  threshold_high;
  logic [7:0]  threshold_low;
  logic [7:0]  plateau_length;
  logic [15:0] holdoff;
  logic [63:0] stf_signs;
  logic [31:0] occupied_mask;
  logic [4:0]  llr_shift;
  logic        settings_loaded;
  logic        event_sample_dropped;
  logic        event_flag;
  logic        event_flag_dropped;
  logic        event_refinement;
  logic        event_descriptor_error;
  logic        event_header_cut;
  logic        event_header;
  logic        event_crc_fail;
  logic        event_capture_aborted;

  register_file registers (
    .cfg_clk                (cfg_clk),
    .cfg_port_rst_n         (cfg_port_rst_n),
    .cfg_rst_n              (cfg_logic_rst_n),
    .core_clk               (core_clk),
    .core_rst_n             (core_logic_rst_n),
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
    .event_sample_dropped   (event_sample_dropped),
    .event_flag             (event_flag),
    .event_flag_dropped     (event_flag_dropped),
    .event_refinement       (event_refinement),
    .event_descriptor_error (event_descriptor_error),
    .event_header_cut       (event_header_cut),
    .event_header           (event_header),
    .event_crc_fail         (event_crc_fail),
    .event_capture_aborted  (event_capture_aborted)
  );

  // SYNC PATH
  logic        fifo_valid;
  logic [23:0] fifo_data;
  logic [4:0]  fifo_tag;
  logic [3:0]  fifo_missed;
  logic        fifo_take;

  sample_intake intake (
    .clk                  (core_clk),
    .port_rst_n           (core_port_rst_n),
    .rst_n                (core_logic_rst_n),
    .sample_valid         (sample_valid),
    .sample_data          (sample_data),
    .sample_tag           (sample_tag),
    .fifo_valid           (fifo_valid),
    .fifo_data            (fifo_data),
    .fifo_tag             (fifo_tag),
    .fifo_missed          (fifo_missed),
    .fifo_take            (fifo_take),
    .event_sample_dropped (event_sample_dropped)
  );

  logic        live_valid;
  logic [4:0]  live_stream;
  logic [23:0] live_sample;
  logic [23:0] live_count;
  logic [23:0] live_oldest;
  logic        live_follows;
  logic        flag_valid;
  logic [4:0]  flag_stream;
  logic [23:0] flag_count;
  logic [23:0] flag_p_i;
  logic [23:0] flag_p_q;
  logic        flag_history_complete;

  autocorrelator correlator (
    .clk            (core_clk),
    .rst_n          (core_logic_rst_n),
    .scan_enable    (scan_enable),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_tag       (fifo_tag),
    .fifo_missed    (fifo_missed),
    .fifo_take      (fifo_take),
    .stream_enable  (stream_enable),
    .threshold_high (threshold_high),
    .threshold_low  (threshold_low),
    .plateau_length (plateau_length),
    .holdoff        (holdoff),
    .live_valid     (live_valid),
    .live_stream    (live_stream),
    .live_sample    (live_sample),
    .live_count     (live_count),
    .live_oldest    (live_oldest),
    .live_follows   (live_follows),
    .flag_valid     (flag_valid),
    .flag_stream    (flag_stream),
    .flag_count     (flag_count),
    .flag_p_i       (flag_p_i),
    .flag_p_q       (flag_p_q),
    .flag_history_complete (flag_history_complete),
    .event_flag     (event_flag)
  );

  logic        slot_ready;
  logic [1:0]  slot_id;
  logic [4:0]  slot_stream;
  logic [23:0] slot_count;
  logic [23:0] slot_p_i;
  logic [23:0] slot_p_q;
  logic        slot_take;
  logic        slot_release;
  logic [1:0]  release_id;
  logic        capture_read;
  logic [1:0]  capture_slot;
  logic [7:0]  capture_index;
  logic        capture_grant;
  logic        capture_valid;
  logic [23:0] capture_sample;

  capture capture_store (
    .clk                (core_clk),
    .rst_n              (core_logic_rst_n),
    .scan_enable        (scan_enable),
    .stream_enable      (stream_enable),
    .live_valid         (live_valid),
    .live_stream        (live_stream),
    .live_sample        (live_sample),
    .live_oldest        (live_oldest),
    .live_follows       (live_follows),
    .flag_valid         (flag_valid),
    .flag_stream        (flag_stream),
    .flag_count         (flag_count),
    .flag_p_i           (flag_p_i),
    .flag_p_q           (flag_p_q),
    .flag_history_complete (flag_history_complete),
    .slot_ready         (slot_ready),
    .slot_id            (slot_id),
    .slot_stream        (slot_stream),
    .slot_count         (slot_count),
    .slot_p_i           (slot_p_i),
    .slot_p_q           (slot_p_q),
    .slot_take          (slot_take),
    .slot_release       (slot_release),
    .release_id         (release_id),
    .capture_read       (capture_read),
    .capture_slot       (capture_slot),
    .capture_index      (capture_index),
    .capture_grant      (capture_grant),
    .capture_valid      (capture_valid),
    .capture_sample     (capture_sample),
    .event_flag_dropped (event_flag_dropped),
    .event_capture_aborted (event_capture_aborted)
  );

  logic        refined_valid;
  logic [1:0]  refined_slot;
  logic [63:0] refined_data;

  refinement refine (
    .clk              (core_clk),
    .rst_n            (core_logic_rst_n),
    .scan_enable      (scan_enable),
    .slot_ready       (slot_ready),
    .slot_id          (slot_id),
    .slot_stream      (slot_stream),
    .slot_count       (slot_count),
    .slot_p_i         (slot_p_i),
    .slot_p_q         (slot_p_q),
    .slot_take        (slot_take),
    .capture_read     (capture_read),
    .capture_slot     (capture_slot),
    .capture_index    (capture_index),
    .capture_grant    (capture_grant),
    .capture_valid    (capture_valid),
    .capture_sample   (capture_sample),
    .stf_signs        (stf_signs),
    .occupied_mask    (occupied_mask),
    .result_valid     (refined_valid),
    .result_slot      (refined_slot),
    .result_data      (refined_data),
    .event_refinement (event_refinement)
  );

  sync_output sync_port (
    .clk          (core_clk),
    .port_rst_n   (core_port_rst_n),
    .rst_n        (core_logic_rst_n),
    .result_valid (refined_valid),
    .result_slot  (refined_slot),
    .result_data  (refined_data),
    .sync_valid   (sync_valid),
    .sync_data    (sync_data),
    .sync_ready   (sync_ready),
    .slot_release (slot_release),
    .release_id   (release_id)
  );

  // HEADER PATH
  logic       llr_start;
  logic [4:0] llr_tag;
  logic       llr_valid;
  logic [5:0] llr_real;
  logic [5:0] llr_imag;
  logic       llr_last;
  logic       llr_abort;
  logic       llr_ready;
  logic       block_open;
  logic       header_waiting;

  header_intake header_front (
    .clk                    (core_clk),
    .port_rst_n             (core_port_rst_n),
    .rst_n                  (core_logic_rst_n),
    .scan_enable            (scan_enable),
    .subcarrier_valid       (subcarrier_valid),
    .subcarrier_data        (subcarrier_data),
    .subcarrier_ready       (subcarrier_ready),
    .llr_shift              (llr_shift),
    .settings_loaded        (settings_loaded),
    .llr_start              (llr_start),
    .llr_tag                (llr_tag),
    .llr_valid              (llr_valid),
    .llr_real               (llr_real),
    .llr_imag               (llr_imag),
    .llr_last               (llr_last),
    .llr_abort              (llr_abort),
    .llr_ready              (llr_ready),
    .block_open             (block_open),
    .header_waiting         (header_waiting),
    .event_descriptor_error (event_descriptor_error),
    .event_header_cut       (event_header_cut)
  );

  logic         rr_request;
  logic         rr_write;
  logic [5:0]   rr_address;
  logic [255:0] rr_write_data;
  logic         rr_grant;
  logic [255:0] rr_read_data;
  logic         region_valid;
  logic         region_id;
  logic [4:0]   region_tag;
  logic         region_enough_llrs;
  logic         region_accept;
  logic         region_release;
  logic         release_region;

  rate_recovery rate_matcher (
    .clk                (core_clk),
    .rst_n              (core_logic_rst_n),
    .llr_start          (llr_start),
    .llr_tag            (llr_tag),
    .llr_valid          (llr_valid),
    .llr_real           (llr_real),
    .llr_imag           (llr_imag),
    .llr_last           (llr_last),
    .llr_abort          (llr_abort),
    .llr_ready          (llr_ready),
    .block_open         (block_open),
    .rr_request         (rr_request),
    .rr_write           (rr_write),
    .rr_address         (rr_address),
    .rr_write_data      (rr_write_data),
    .rr_grant           (rr_grant),
    .rr_read_data       (rr_read_data),
    .region_valid       (region_valid),
    .region_id          (region_id),
    .region_tag         (region_tag),
    .region_enough_llrs (region_enough_llrs),
    .region_accept      (region_accept),
    .region_release     (region_release),
    .release_region     (release_region)
  );

  logic        decoded_valid;
  logic [95:0] decoded_word;
  logic        decoded_ready;

  polar_decoder decoder (
    .clk                (core_clk),
    .rst_n              (core_logic_rst_n),
    .scan_enable        (scan_enable),
    .rr_request         (rr_request),
    .rr_write           (rr_write),
    .rr_address         (rr_address),
    .rr_write_data      (rr_write_data),
    .rr_grant           (rr_grant),
    .rr_read_data       (rr_read_data),
    .region_valid       (region_valid),
    .region_id          (region_id),
    .region_tag         (region_tag),
    .region_enough_llrs (region_enough_llrs),
    .region_accept      (region_accept),
    .region_release     (region_release),
    .release_region     (release_region),
    .header_waiting     (header_waiting),
    .event_header       (event_header),
    .event_crc_fail     (event_crc_fail),
    .result_valid       (decoded_valid),
    .result_word        (decoded_word),
    .result_ready       (decoded_ready)
  );

  format_output format_port (
    .clk          (core_clk),
    .port_rst_n   (core_port_rst_n),
    .rst_n        (core_logic_rst_n),
    .result_valid (decoded_valid),
    .result_word  (decoded_word),
    .result_ready (decoded_ready),
    .format_valid (format_valid),
    .format_data  (format_data),
    .format_ready (format_ready)
  );

endmodule
