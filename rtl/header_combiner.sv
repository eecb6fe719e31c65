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
  output logic [4:0]         combined_tag,
  output logic [4:0]         combined_shift,
  output logic signed [25:0] combined_real,
  output logic signed [25:0] combined_imag
);

  // DMRS symbol d is j**phase, two bits a symbol from d = 0 upwards
  localparam logic [27:0] DMRS_PHASES = 28'b01_10_11_11_00_10_11_00_01_01_10_11_01_00;

  // READ STAGE
  // The reader leaves a cycle free after every data read, so a data
  // subcarrier stays two cycles. Its upper half moves down for the second,
  // and the estimates swap twice, so the multipliers always see antenna
  // fields [23:0] and estimate 0 with no select in front of them.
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
    end else if (read_first) begin
      read_word[23:0] <= read_word[47:24];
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
    end else if (read_first || read_second) begin
      h_real[0] <= h_real[1];
      h_imag[0] <= h_imag[1];
      h_real[1] <= h_real[0];
      h_imag[1] <= h_imag[0];
    end
  end

  // MULTIPLY, FIRST STAGE
  // Each 12-bit operand is split into a signed upper and an unsigned lower
  // six bits, and the eight 13 x 7 products are registered apart.
  function automatic logic signed [19:0] multiply(input logic signed [12:0] h,
                                                  input logic signed [6:0] y);
    return 20'(h) * 20'(y);
  endfunction

  logic signed [6:0] real_low;
  logic signed [6:0] imag_low;
  logic signed [6:0] real_high;
  logic signed [6:0] imag_high;

  assign real_low = {1'b0, y_real[0][5:0]};
  assign imag_low = {1'b0, y_imag[0][5:0]};
  assign real_high = {y_real[0][11], y_real[0][11:6]};
  assign imag_high = {y_imag[0][11], y_imag[0][11:6]};

  logic signed [19:0] real_real_low;    // h_real x y_real
  logic signed [19:0] real_real_high;
  logic signed [19:0] imag_imag_low;    // h_imag x y_imag
  logic signed [19:0] imag_imag_high;
  logic signed [19:0] real_imag_low;    // h_real x y_imag
  logic signed [19:0] real_imag_high;
  logic signed [19:0] imag_real_low;    // h_imag x y_real
  logic signed [19:0] imag_real_high;

  always_ff @(posedge clk) begin
    if (read_first || read_second) begin
      real_real_low <= multiply(h_real[0], real_low);
      real_real_high <= multiply(h_real[0], real_high);
      imag_imag_low <= multiply(h_imag[0], imag_low);
      imag_imag_high <= multiply(h_imag[0], imag_high);
      real_imag_low <= multiply(h_real[0], imag_low);
      real_imag_high <= multiply(h_real[0], imag_high);
      imag_real_low <= multiply(h_imag[0], real_low);
      imag_real_high <= multiply(h_imag[0], real_high);
    end
  end

  // MULTIPLY, SECOND STAGE
  // Re conj(h) y = h_real y_real + h_imag y_imag, Im = h_real y_imag - h_imag y_real
  logic               product_first;
  logic               product_second;
  logic signed [24:0] antenna_real;
  logic signed [24:0] antenna_imag;

  always_ff @(posedge clk) begin
    if (product_first || product_second) begin
      antenna_real <= ((25'(real_real_high) + 25'(imag_imag_high)) <<< 6)
                    + 25'(real_real_low) + 25'(imag_imag_low);
      antenna_imag <= ((25'(real_imag_high) - 25'(imag_real_high)) <<< 6)
                    + 25'(real_imag_low) - 25'(imag_real_low);
    end
  end

  // ANTENNA SUM
  logic               sum_first;
  logic               sum_second;
  logic signed [24:0] first_real;
  logic signed [24:0] first_imag;

  always_ff @(posedge clk) begin
    if (sum_first) begin
      first_real <= antenna_real;
      first_imag <= antenna_imag;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_second) begin
      combined_real <= 26'(first_real) + 26'(antenna_real);
      combined_imag <= 26'(first_imag) + 26'(antenna_imag);
    end
  end

  // SIDEBAND
  // Descriptors and data subcarriers move through the same four stages, so
  // events leave in the order of their reads.
  logic        product_start;
  logic        sum_start;
  logic        late_start;
  logic [1:0]  product_flags;      // abort, last
  logic [1:0]  sum_flags;
  logic [1:0]  late_flags;
  logic [9:0]  product_fields;     // shift, tag
  logic [9:0]  sum_fields;
  logic [9:0]  late_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_first <= 1'b0;
      product_second <= 1'b0;
      sum_first <= 1'b0;
      sum_second <= 1'b0;
      product_start <= 1'b0;
      sum_start <= 1'b0;
      late_start <= 1'b0;
      combined_data <= 1'b0;
      combined_start <= 1'b0;
    end else begin
      product_first <= read_first;
      product_second <= read_second;
      sum_first <= product_first;
      sum_second <= product_second;
      product_start <= read_descriptor;
      sum_start <= product_start;
      late_start <= sum_start;
      combined_data <= sum_second;
      combined_start <= late_start;
    end
  end

  always_ff @(posedge clk) begin
    if (read_descriptor || read_first) begin
      product_flags <= {read_abort, read_last};
      product_fields <= {read_word[10:6], read_word[4:0]};
    end
    if (product_start || product_first) begin
      sum_flags <= product_flags;
      sum_fields <= product_fields;
    end
    if (sum_start || sum_first) begin
      late_flags <= sum_flags;
      late_fields <= sum_fields;
    end
    if (late_start || sum_second) begin
      {combined_abort, combined_last} <= late_flags;
      {combined_shift, combined_tag} <= late_fields;
    end
  end

endmodule
