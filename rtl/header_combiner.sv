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
  input  logic [63:0]        read_data,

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
  logic        read_descriptor;
  logic        read_estimate;
  logic        read_data_valid;
  logic        read_last;
  logic        read_abort;
  logic [3:0]  read_dmrs;
  logic [47:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_descriptor <= 1'b0;
      read_estimate <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_descriptor <= issue_descriptor;
      read_estimate <= issue_estimate;
      read_data_valid <= issue_data;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_descriptor || issue_estimate || issue_data) begin
      read_word <= read_data[47:0];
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

  logic signed [6:0]  real_low [2];
  logic signed [6:0]  imag_low [2];
  logic signed [6:0]  real_high [2];
  logic signed [6:0]  imag_high [2];
  logic signed [20:0] product_real_low [2];
  logic signed [20:0] product_real_high [2];
  logic signed [20:0] product_imag_low [2];
  logic signed [20:0] product_imag_high [2];
  logic               product_valid;
  logic               product_start;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      real_low[a] = {1'b0, y_real[a][5:0]};
      imag_low[a] = {1'b0, y_imag[a][5:0]};
      real_high[a] = {y_real[a][11], y_real[a][11:6]};
      imag_high[a] = {y_imag[a][11], y_imag[a][11:6]};
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      for (int a = 0; a < 2; a++) begin
        product_real_low[a] <= multiply(h_real[a], real_low[a]) + multiply(h_imag[a], imag_low[a]);
        product_real_high[a] <= multiply(h_real[a], real_high[a]) + multiply(h_imag[a], imag_high[a]);
        product_imag_low[a] <= multiply(h_real[a], imag_low[a]) - multiply(h_imag[a], real_low[a]);
        product_imag_high[a] <= multiply(h_real[a], imag_high[a]) - multiply(h_imag[a], real_high[a]);
      end
    end
  end

  // MULTIPLY, SECOND STAGE AND ANTENNA SUM
  logic signed [25:0] sum_real;
  logic signed [25:0] sum_imag;

  assign sum_real = (26'(product_real_high[0]) <<< 6) + 26'(product_real_low[0])
                  + (26'(product_real_high[1]) <<< 6) + 26'(product_real_low[1]);
  assign sum_imag = (26'(product_imag_high[0]) <<< 6) + 26'(product_imag_low[0])
                  + (26'(product_imag_high[1]) <<< 6) + 26'(product_imag_low[1]);

  always_ff @(posedge clk) begin
    if (product_valid) begin
      combined_real <= sum_real;
      combined_imag <= sum_imag;
    end
  end

  // SIDEBAND
  logic       product_abort;
  logic       product_last;
  logic [4:0] product_tag;
  logic       product_size;
  logic [4:0] product_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_start <= 1'b0;
      combined_data <= 1'b0;
      combined_start <= 1'b0;
    end else begin
      product_valid <= read_data_valid;
      product_start <= read_descriptor;
      combined_data <= product_valid;
      combined_start <= product_start;
    end
  end

  always_ff @(posedge clk) begin
    if (read_descriptor || read_data_valid) begin
      product_abort <= read_abort;
      product_last <= read_last;
      product_tag <= read_word[4:0];
      product_size <= read_word[5];
      product_shift <= read_word[10:6];
    end
  end

  always_ff @(posedge clk) begin
    if (product_start || product_valid) begin
      combined_abort <= product_abort;
      combined_last <= product_last;
      combined_tag <= product_tag;
      combined_size <= product_size;
      combined_shift <= product_shift;
    end
  end

endmodule
