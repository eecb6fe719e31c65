// Format-field port: output register with a two-word queue behind it.
module format_output (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        rst_n,
  // from the decoder
  input  logic        result_valid,
  input  logic [95:0] result_word,
  output logic        result_ready,
  // format_ port
  output logic        format_valid,
  output logic [95:0] format_data,
  input  logic        format_ready
);

  // QUEUE
  logic [95:0] queue [2];
  logic [1:0]  count;
  logic        head;
  logic        load;
  logic        push;
  logic        pop;
  logic        bypass;

  assign result_ready = (count != 2'd2);

  // format_ready goes straight to the load enable of the output register, so a word that was
  // taken in this cycle is replaced in the same edge and never shown twice.
  assign load = !format_valid || format_ready;
  assign pop = load && (count != 2'd0);
  assign bypass = load && (count == 2'd0) && result_valid;
  assign push = result_valid && result_ready && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (pop) begin
        head <= !head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[head ^ count[0]] <= result_word;
    end
  end

  // OUTPUT REGISTER
  // After a reset pulse of one edge the port flops run again at the edge at which rst_n resets
  // the queue, so rst_n gates the load: no word queued before the reset is offered after it.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      format_valid <= 1'b0;
    end else if (load) begin
      format_valid <= rst_n && ((count != 2'd0) || result_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      format_data <= (count != 2'd0) ? queue[head] : result_word;
    end
  end

endmodule
