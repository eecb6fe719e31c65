// Channel estimate and maximum-ratio combining of the two antennas.
module header_combiner (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               issue_descriptor,
  input  logic               issue_estimate,
  input  logic               issue_data,
  input  logic               issue_last,
  input  logic               issue_abort,
  input  logic [3:0]         issue_dmrs,
  input  logic [47:0]        read_data,

  output logic               combined_start,
  output logic               combined_abort,
  output logic               combined_data,
  output logic               combined_last,
  output logic               combined_size,
  output logic [4:0]         combined_tag,
  output logic [4:0]         combined_shift,
  output logic signed [25:0] combined_real,
  output logic signed [25:0] combined_imag
);

  // DMRS symbol d is j**phase, two bits a symbol from d = 0 upwards
  localparam logic [27:0] DMRS_PHASES = 28'b01_10_11_11_00_10_11_00_01_01_10_11_01_00;

  // READ STAGE
  // The reader leaves a cycle free after every data read, so read_word holds
  // a data subcarrier for two cycles, one for each antenna.
  logic        read_descriptor;
  logic        read_estimate;
  logic        read_first;
  logic        read_second;
  logic        read_last;
  logic        read_abort;
  logic [3:0]  read_dmrs;
  logic [47:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_descriptor <= 1'b0;
      read_estimate <= 1'b0;
      read_first <= 1'b0;
      read_second <= 1'b0;
    end else begin
      read_descriptor <= issue_descriptor;
      read_estimate <= issue_estimate;
      read_first <= issue_data;
      read_second <= read_first;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_descriptor || issue_estimate || issue_data) begin
      read_word <= read_data;
      read_last <= issue_last;
      read_abort <= issue_abort;
      read_dmrs <= issue_dmrs;
    end
  end

  // CHANNEL ESTIMATE
  logic signed [11:0] y_real [2];
  logic signed [11:0] y_imag [2];
  logic signed [12:0] h_real [2];
  logic signed [12:0] h_imag [2];
  logic [1:0]         phase;

  assign y_real[0] = read_word[23:12];
  assign y_imag[0] = read_word[11:0];
  assign y_real[1] = read_word[47:36];
  assign y_imag[1] = read_word[35:24];
  assign phase = DMRS_PHASES[2 * read_dmrs +: 2];

  // h = y conj(p), a rotation by -phase quarter turns
  always_ff @(posedge clk) begin
    if (read_estimate) begin
      for (int a = 0; a < 2; a++) begin
        case (phase)
          2'd0: begin
            h_real[a] <= 13'(y_real[a]);
            h_imag[a] <= 13'(y_imag[a]);
          end
          2'd1: begin
            h_real[a] <= 13'(y_imag[a]);
            h_imag[a] <= -13'(y_real[a]);
          end
          2'd2: begin
            h_real[a] <= -13'(y_real[a]);
            h_imag[a] <= -13'(y_imag[a]);
          end
          default: begin
            h_real[a] <= -13'(y_imag[a]);
            h_imag[a] <= 13'(y_real[a]);
          end
        endcase
      end
    end
  end

  // MULTIPLY, FIRST STAGE
  // Each 12-bit operand is split into a signed upper and an unsigned lower
  // six bits, so the first stage forms two 13 x 6 products for each term.
  function automatic logic signed [20:0] multiply(input logic signed [12:0] h,
                                                  input logic signed [6:0] y);
    return 21'(h) * 21'(y);
  endfunction

  logic               antenna;
  logic signed [12:0] h_real_now;
  logic signed [12:0] h_imag_now;
  logic signed [11:0] y_real_now;
  logic signed [11:0] y_imag_now;
  logic signed [6:0]  real_low;
  logic signed [6:0]  imag_low;
  logic signed [6:0]  real_high;
  logic signed [6:0]  imag_high;

  assign antenna = read_second;
  assign h_real_now = h_real[antenna];
  assign h_imag_now = h_imag[antenna];
  assign y_real_now = y_real[antenna];
  assign y_imag_now = y_imag[antenna];
  assign real_low = {1'b0, y_real_now[5:0]};
  assign imag_low = {1'b0, y_imag_now[5:0]};
  assign real_high = {y_real_now[11], y_real_now[11:6]};
  assign imag_high = {y_imag_now[11], y_imag_now[11:6]};

  logic signed [20:0] product_real_low;
  logic signed [20:0] product_real_high;
  logic signed [20:0] product_imag_low;
  logic signed [20:0] product_imag_high;

  always_ff @(posedge clk) begin
    if (read_first || read_second) begin
      product_real_low <= multiply(h_real_now, real_low) + multiply(h_imag_now, imag_low);
      product_real_high <= multiply(h_real_now, real_high) + multiply(h_imag_now, imag_high);
      product_imag_low <= multiply(h_real_now, imag_low) - multiply(h_imag_now, real_low);
      product_imag_high <= multiply(h_real_now, imag_high) - multiply(h_imag_now, real_high);
    end
  end

  // MULTIPLY, SECOND STAGE AND ANTENNA SUM
  logic               product_first;
  logic               product_second;
  logic signed [25:0] antenna_real;
  logic signed [25:0] antenna_imag;
  logic signed [25:0] first_real;
  logic signed [25:0] first_imag;

  assign antenna_real = (26'(product_real_high) <<< 6) + 26'(product_real_low);
  assign antenna_imag = (26'(product_imag_high) <<< 6) + 26'(product_imag_low);

  always_ff @(posedge clk) begin
    if (product_first) begin
      first_real <= antenna_real;
      first_imag <= antenna_imag;
    end
  end

  always_ff @(posedge clk) begin
    if (product_second) begin
      combined_real <= first_real + antenna_real;
      combined_imag <= first_imag + antenna_imag;
    end
  end

  // SIDEBAND
  // Descriptors and data subcarriers move through the same three stages, so
  // events leave in the order of their reads.
  logic       product_start;
  logic       middle_start;
  logic [1:0] product_flags;       // abort, last
  logic [1:0] middle_flags;
  logic [10:0] product_fields;     // shift, size, tag
  logic [10:0] middle_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_first <= 1'b0;
      product_second <= 1'b0;
      product_start <= 1'b0;
      middle_start <= 1'b0;
      combined_data <= 1'b0;
      combined_start <= 1'b0;
    end else begin
      product_first <= read_first;
      product_second <= read_second;
      product_start <= read_descriptor;
      middle_start <= product_start;
      combined_data <= product_second;
      combined_start <= middle_start;
    end
  end

  always_ff @(posedge clk) begin
    if (read_descriptor || read_first) begin
      product_flags <= {read_abort, read_last};
      product_fields <= read_word[10:0];
    end
    if (product_start || product_first) begin
      middle_flags <= product_flags;
      middle_fields <= product_fields;
    end
    if (middle_start || product_second) begin
      {combined_abort, combined_last} <= middle_flags;
      {combined_shift, combined_size, combined_tag} <= middle_fields;
    end
  end

endmodule
