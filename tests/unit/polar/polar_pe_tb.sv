// Exhaustive check of the processing element against a plain min-sum reference.
module polar_pe_tb;

  logic [7:0] a;
  logic [7:0] b;
  logic       g_select;
  logic       partial_sum;
  logic [7:0] result;
  int         errors = 0;

  polar_pe dut (
    .a           (a),
    .b           (b),
    .g_select    (g_select),
    .partial_sum (partial_sum),
    .result      (result)
  );

  function automatic int reference(int x, int y, int mode);
    int value;
    int magnitude;
    if (mode == 0) begin
      magnitude = (x < 0 ? -x : x) < (y < 0 ? -y : y) ? (x < 0 ? -x : x) : (y < 0 ? -y : y);
      if (magnitude > 127) magnitude = 127;
      value = ((x < 0) != (y < 0)) ? -magnitude : magnitude;
    end else begin
      value = (mode == 2) ? y - x : y + x;
      if (value > 127) value = 127;
      if (value < -127) value = -127;
    end
    return value;
  endfunction

  initial begin
    for (int x = -128; x < 128; x++) begin
      for (int y = -128; y < 128; y++) begin
        for (int mode = 0; mode < 3; mode++) begin
          a = 8'(x);
          b = 8'(y);
          g_select = (mode != 0);
          partial_sum = (mode == 2);
          #1;
          if (result !== 8'(reference(x, y, mode))) begin
            if (errors < 5) begin
              $display("ERROR: a %0d b %0d mode %0d gives %0d, reference %0d", x, y, mode,
                       $signed(result), reference(x, y, mode));
            end
            errors++;
          end
        end
      end
    end
    if (errors == 0) begin
      $display("196608 passed, 0 failed");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
