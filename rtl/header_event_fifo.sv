// Ordered queue of block starts and LLR pairs for rate recovery.
module header_event_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reserve,      // a read that will write one entry
  output logic        space,

  input  logic        write,
  input  logic [15:0] write_entry,

  output logic        head_valid,
  output logic [15:0] head_entry,
  input  logic        pop
);

  localparam int DEPTH = 4;

  logic [15:0] entries [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  reserved;           // entries held plus reads in flight

  assign head_valid = count != '0;
  assign head_entry = entries[read_pointer];
  assign space = reserved < 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (write) begin
      entries[write_pointer] <= write_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      reserved <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop && head_valid) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(write) - 3'(pop && head_valid);
      reserved <= reserved + 3'(reserve) - 3'(pop && head_valid);
    end
  end

endmodule
