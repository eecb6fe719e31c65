// Fails a four-state bench run on an unknown bit at the outputs once the bench has started.
module port_unknowns (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        started,
  input  logic        sync_valid,
  input  logic [63:0] sync_data,
  input  logic        subcarrier_ready,
  input  logic        format_valid,
  input  logic [95:0] format_data,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // The bench compares format words and register reads with !=, which an unknown bit passes,
  // so the outputs are judged here as well.
  int unknowns = 0;

  function automatic void report(input string name, input logic [95:0] value);
    unknowns++;
    if (unknowns <= 20)
      $display("ERROR at %0.3f ns: %s is %h", $realtime, name, value);
  endfunction

  // CORE PORTS
  always @(posedge core_clk) begin
    if (started) begin
      if ($isunknown({sync_valid, format_valid, subcarrier_ready}))
        report("sync_valid, format_valid, subcarrier_ready", {sync_valid, format_valid, subcarrier_ready});
      if (sync_valid === 1'b1 && $isunknown(sync_data))
        report("sync_data", sync_data);
      if (format_valid === 1'b1 && $isunknown(format_data))
        report("format_data", format_data);
    end
  end

  // REGISTER PORT
  always @(posedge cfg_clk) begin
    if (started) begin
      if ($isunknown(reg_ack))
        report("reg_ack", reg_ack);
      if ($isunknown(reg_rdata))
        report("reg_rdata", reg_rdata);
    end
  end

  final begin
    if (unknowns > 0)
      $error("%0d unknown values at the outputs", unknowns);
    else
      $display("PORT UNKNOWNS: none");
  end

endmodule

bind tarland_sync_tb port_unknowns port_check (
  .core_clk         (core_clk),
  .cfg_clk          (cfg_clk),
  .started          (started),
  .sync_valid       (sync_valid),
  .sync_data        (sync_data),
  .subcarrier_ready (subcarrier_ready),
  .format_valid     (format_valid),
  .format_data      (format_data),
  .reg_ack          (reg_ack),
  .reg_rdata        (reg_rdata)
);
