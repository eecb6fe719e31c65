// Eight-sample queue between the CORDIC and the correlator window.
module refine_sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        push,
  input  logic [23:0] push_sample,
  input  logic        pop,
  output logic        not_empty,
  output logic        full,
  output logic [23:0] head_sample
);

  logic [23:0] entry [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;

  // Each entry has its own clock gate, which saves the hold multiplexer of every bit. The
  // register is declared in its own block, so that no reader takes the entries for a memory
  // with eight write clocks.
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        entry_clk;
    logic [23:0] value;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push && write_pointer == 3'(index)),
      .scan_enable(scan_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= push_sample;

    assign entry[index] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(pop);
      count <= count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(push && full && !pop));
  end

  assign not_empty = count != 0;
  assign full = count[3];
  assign head_sample = entry[read_pointer];

endmodule
