// Header front end from the subcarrier port to 6-bit LLR pairs.
module header_intake (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        subcarrier_valid,
  input  logic [47:0] subcarrier_data,
  output logic        subcarrier_ready,

  input  logic [4:0]  llr_shift,
  input  logic        settings_loaded,

  output logic        llr_start,
  output logic [4:0]  llr_tag,
  output logic        llr_valid,
  output logic [5:0]  llr_real,
  output logic [5:0]  llr_imag,
  output logic        llr_last,
  output logic        llr_abort,
  input  logic        llr_ready,
  input  logic        block_open,
  input  logic        header_waiting,

  output logic        event_descriptor_error,
  output logic        event_header_cut
);

  // INTAKE
  logic        write_request;
  logic        write_urgent;
  logic        write_grant;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [7:0]  descriptor_flags;
  logic        word_taken;

  header_framer framer (
    .clk                    (clk),
    .port_rst_n             (port_rst_n),
    .rst_n                  (rst_n),
    .subcarrier_valid       (subcarrier_valid),
    .subcarrier_data        (subcarrier_data),
    .subcarrier_ready       (subcarrier_ready),
    .llr_shift              (llr_shift),
    .settings_loaded        (settings_loaded),
    .write_request          (write_request),
    .write_urgent           (write_urgent),
    .write_grant            (write_grant),
    .write_address          (write_address),
    .write_data             (write_data),
    .descriptor_flags       (descriptor_flags),
    .word_taken             (word_taken),
    .event_descriptor_error (event_descriptor_error),
    .event_header_cut       (event_header_cut)
  );

  // READ-BACK PASS
  logic       event_space;
  logic       read_request;
  logic       read_grant;
  logic [6:0] read_address;
  logic       event_reserve;
  logic       issue_descriptor;
  logic       issue_estimate;
  logic       issue_data;
  logic       issue_last;
  logic       issue_abort;
  logic [3:0] issue_dmrs;

  header_reader reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_address    (write_address),
    .descriptor_flags (descriptor_flags),
    .event_space      (event_space),
    .block_open       (block_open),
    .header_waiting   (header_waiting),
    .read_request     (read_request),
    .read_grant       (read_grant),
    .read_address     (read_address),
    .word_taken       (word_taken),
    .event_reserve    (event_reserve),
    .issue_descriptor (issue_descriptor),
    .issue_estimate   (issue_estimate),
    .issue_data       (issue_data),
    .issue_last       (issue_last),
    .issue_abort      (issue_abort),
    .issue_dmrs       (issue_dmrs)
  );

  // RAM ARBITRATION
  // Intake and pass alternate when both ask. A write always wins when both
  // intake stages are full, because the port stage must drain next cycle.
  logic last_read;

  assign write_grant = write_request && (write_urgent || !read_request || last_read);
  assign read_grant = read_request && !write_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read <= 1'b0;
    end else if (write_grant || read_grant) begin
      last_read <= read_grant;
    end
  end

  logic [63:0] read_data;

  sram_128x64 subcarrier_ram (
    .clk        (clk),
    .scan_enable (scan_enable),
    .enable     (write_grant || read_grant),
    .write      (write_grant),
    .address    (write_grant ? write_address : read_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // COMBINING
  logic               combined_start;
  logic               combined_abort;
  logic               combined_data;
  logic               combined_last;
  logic [4:0]         combined_tag;
  logic [4:0]         combined_shift;
  logic signed [25:0] combined_real;
  logic signed [25:0] combined_imag;

  header_combiner combiner (
    .clk              (clk),
    .rst_n            (rst_n),
    .issue_descriptor (issue_descriptor),
    .issue_estimate   (issue_estimate),
    .issue_data       (issue_data),
    .issue_last       (issue_last),
    .issue_abort      (issue_abort),
    .issue_dmrs       (issue_dmrs),
    .read_data        (read_data[47:0]),
    .combined_start   (combined_start),
    .combined_abort   (combined_abort),
    .combined_data    (combined_data),
    .combined_last    (combined_last),
    .combined_tag     (combined_tag),
    .combined_shift   (combined_shift),
    .combined_real    (combined_real),
    .combined_imag    (combined_imag)
  );

  // LLR MAPPING
  // The shift travels with the descriptor, so it changes exactly between the
  // last pair of one block and the first pair of the next.
  logic [4:0]        block_shift;
  logic signed [5:0] mapped_real;
  logic signed [5:0] mapped_imag;

  always_ff @(posedge clk) begin
    if (combined_start) begin
      block_shift <= combined_shift;
    end
  end

  llr_mapper real_mapper (
    .value (combined_real),
    .shift (block_shift),
    .llr   (mapped_real)
  );

  llr_mapper imag_mapper (
    .value (combined_imag),
    .shift (block_shift),
    .llr   (mapped_imag)
  );

  // EVENT QUEUE
  logic [15:0] write_entry;
  logic        head_valid;
  logic [15:0] head_entry;

  always_comb begin
    write_entry = '0;
    write_entry[15] = combined_start;
    write_entry[14] = combined_start && combined_abort;
    write_entry[13] = combined_data;
    write_entry[12] = combined_data && combined_last;
    if (combined_start) begin
      write_entry[4:0] = combined_tag;
    end else begin
      write_entry[11:6] = mapped_real;
      write_entry[5:0] = mapped_imag;
    end
  end

  header_event_fifo events (
    .clk         (clk),
    .rst_n       (rst_n),
    .reserve     (event_reserve),
    .space       (event_space),
    .write       (combined_start || combined_data),
    .write_entry (write_entry),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .pop         (llr_ready)
  );

  assign llr_start = head_valid && head_entry[15];
  assign llr_abort = head_valid && head_entry[14];
  assign llr_valid = head_valid && head_entry[13];
  assign llr_last = head_entry[12];
  assign llr_tag = head_entry[4:0];
  assign llr_real = head_entry[11:6];
  assign llr_imag = head_entry[5:0];

endmodule
