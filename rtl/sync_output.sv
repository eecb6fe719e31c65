// Sync result FIFO and the sync_ port.
module sync_output (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        rst_n,

  input  logic        result_valid,
  input  logic [1:0]  result_slot,
  input  logic [63:0] result_data,

  output logic        sync_valid,
  output logic [63:0] sync_data,
  input  logic        sync_ready,

  output logic        slot_release,
  output logic [1:0]  release_id
);

  // QUEUE BEHIND THE OUTPUT REGISTER

  // Three entries here and the output register make the four results that the
  // four slots can hold, so a push never finds the queue full.
  logic [65:0] entry [3];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  count;
  logic        load;
  logic        pop;
  logic        push;
  logic [1:0]  sync_slot;

  assign load = sync_ready || !sync_valid;
  assign pop = load && count != 2'd0;
  assign push = result_valid && !(load && count == 2'd0);

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= {result_slot, result_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // OUTPUT REGISTER

  // sync_ready goes straight to the load enable, so a word leaves exactly once
  // without a registered ready. After a reset pulse of one edge the port flops run again at
  // the edge at which rst_n resets the queue, so rst_n gates the load: nothing queued before
  // the reset is offered after it.
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      sync_valid <= 1'b0;
    else if (load)
      sync_valid <= rst_n && (count != 2'd0 || result_valid);
  end

  always_ff @(posedge clk) begin
    if (pop)
      {sync_slot, sync_data} <= entry[read_pointer];
    else if (load && result_valid)
      {sync_slot, sync_data} <= {result_slot, result_data};
  end

  // SLOT RELEASE

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_release <= 1'b0;
    else
      slot_release <= sync_valid && sync_ready;
  end

  always_ff @(posedge clk) begin
    if (sync_valid && sync_ready)
      release_id <= sync_slot;
  end

endmodule
