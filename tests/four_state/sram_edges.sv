// Counts the clock edges that each SRAM macro sees, against the core clock edges that access it.
module sram_edges (
  input  logic core_clk,
  input  logic started,
  input  logic macro_clk,
  input  logic ce_in
);

  // With +sram_edges=gated every access edge must reach the macro and no other edge may.
  string expect_edges;
  int accesses = 0;       // core clock edges with ce_in high
  int access_edges = 0;   // macro edges with ce_in high
  int idle_edges = 0;     // macro edges with ce_in low or unknown

  initial
    if (!$value$plusargs("sram_edges=%s", expect_edges))
      expect_edges = "";

  always @(posedge core_clk)
    if (started && ce_in === 1'b1)
      accesses++;

  always @(posedge macro_clk) begin
    if (started && ce_in === 1'b1)
      access_edges++;
    else if (started)
      idle_edges++;
  end

  final begin
    $display("SRAM EDGES %m: %0d accesses, %0d access edges, %0d idle edges", accesses, access_edges,
             idle_edges);
    if (expect_edges == "gated" && (access_edges != accesses || idle_edges != 0))
      $error("%m: the gate passed %0d of %0d access edges and %0d idle edges", access_edges, accesses,
             idle_edges);
  end

endmodule

bind fakeram_256x128 sram_edges edges (.core_clk(tarland_sync_tb.core_clk), .started(tarland_sync_tb.started),
  .macro_clk(clk), .ce_in(ce_in));
bind fakeram_256x64 sram_edges edges (.core_clk(tarland_sync_tb.core_clk), .started(tarland_sync_tb.started),
  .macro_clk(clk), .ce_in(ce_in));
bind fakeram7_128x64 sram_edges edges (.core_clk(tarland_sync_tb.core_clk), .started(tarland_sync_tb.started),
  .macro_clk(clk), .ce_in(ce_in));
bind fakeram7_64x256 sram_edges edges (.core_clk(tarland_sync_tb.core_clk), .started(tarland_sync_tb.started),
  .macro_clk(clk), .ce_in(ce_in));
