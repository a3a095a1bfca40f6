// ============================================================================
// rsqrt_tb.sv
// Reciprocal square root unit testbench
// ============================================================================

module rsqrt_tb;

  localparam int MAX_VECTORS = 1 << 16;
  localparam int LATENCY     = 4;

  logic        clk;
  logic [27:0] mantissa;
  logic [24:0] y1;

  rast_rsqrt u_rsqrt (
    .seed_clk      (clk),
    .tree_clk      (clk),
    .product_clk   (clk),
    .result_clk    (clk),
    .mantissa      (mantissa),
    .seed_mantissa (),
    .y1            (y1)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [27:0] mantissas [MAX_VECTORS];
  logic [24:0] expected  [MAX_VECTORS];

  initial begin
    string vector_file;
    int    handle;
    int    count;
    int    errors;
    int    fields;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $display("FAIL: +vectors is required");
      $finish;
    end
    handle = $fopen(vector_file, "r");
    if (handle == 0) begin
      $display("FAIL: cannot open %s", vector_file);
      $finish;
    end
    count = 0;
    while (count < MAX_VECTORS) begin
      fields = $fscanf(handle, "%h %h\n", mantissas[count], expected[count]);
      if (fields != 2) break;
      count++;
    end
    $fclose(handle);

    errors = 0;
    for (int step = 0; step < count + LATENCY; step++) begin
      @(negedge clk);
      if (step >= LATENCY) begin
        if (y1 != expected[step-LATENCY]) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR: mantissa %h gives %h, expected %h",
                     mantissas[step-LATENCY], y1, expected[step-LATENCY]);
          end
        end
      end
      mantissa = (step < count) ? mantissas[step] : '0;
    end

    $display("%0d mantissas checked", count);
    if (count == 0 || errors != 0) begin
      $display("FAIL: %0d errors", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
