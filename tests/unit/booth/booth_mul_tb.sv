// ============================================================================
// booth_mul_tb.sv
// Exhaustive and random test of the Booth multiplier
// ============================================================================

module booth_mul_tb;

  // ==========================================================================
  // Configurations
  // ==========================================================================

  // Each row: A_W, B_W, A_SIGNED, B_SIGNED, PIPELINED (packed, so the
  // first row listed is entry CONFIGS-1)
  localparam int CONFIGS = 27;
  localparam logic [CONFIGS-1:0][4:0][7:0] TABLE = {
    {8'd8, 8'd8, 8'd0, 8'd0, 8'd0},
    {8'd8, 8'd8, 8'd0, 8'd0, 8'd1},
    {8'd8, 8'd8, 8'd1, 8'd1, 8'd1},
    {8'd8, 8'd8, 8'd1, 8'd0, 8'd1},
    {8'd8, 8'd8, 8'd0, 8'd1, 8'd0},
    {8'd5, 8'd4, 8'd0, 8'd0, 8'd0},
    {8'd5, 8'd4, 8'd1, 8'd1, 8'd0},
    {8'd5, 8'd4, 8'd1, 8'd0, 8'd1},
    {8'd5, 8'd4, 8'd0, 8'd1, 8'd1},
    {8'd3, 8'd7, 8'd1, 8'd1, 8'd0},
    {8'd3, 8'd7, 8'd0, 8'd0, 8'd1},
    {8'd7, 8'd3, 8'd1, 8'd0, 8'd0},
    {8'd1, 8'd5, 8'd1, 8'd1, 8'd0},
    {8'd1, 8'd5, 8'd0, 8'd0, 8'd0},
    {8'd4, 8'd1, 8'd1, 8'd1, 8'd1},
    {8'd4, 8'd1, 8'd0, 8'd1, 8'd0},
    {8'd2, 8'd2, 8'd1, 8'd0, 8'd0},
    {8'd6, 8'd6, 8'd1, 8'd1, 8'd1},
    {8'd52, 8'd28, 8'd1, 8'd1, 8'd1},
    {8'd52, 8'd28, 8'd0, 8'd0, 8'd1},
    {8'd52, 8'd28, 8'd1, 8'd0, 8'd0},
    {8'd52, 8'd28, 8'd0, 8'd1, 8'd0},
    {8'd28, 8'd52, 8'd1, 8'd0, 8'd1},
    {8'd26, 8'd26, 8'd0, 8'd0, 8'd1},
    {8'd33, 8'd17, 8'd1, 8'd1, 8'd0},
    {8'd17, 8'd40, 8'd0, 8'd1, 8'd1},
    {8'd64, 8'd64, 8'd1, 8'd1, 8'd1}
  };

  logic clk;
  logic done    [CONFIGS];
  int   errors  [CONFIGS];
  int   checked [CONFIGS];

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  for (genvar index = 0; index < CONFIGS; index++) begin : config_check
    booth_mul_check #(
      .A_W       (int'(TABLE[index][4])),
      .B_W       (int'(TABLE[index][3])),
      .A_SIGNED  (int'(TABLE[index][2])),
      .B_SIGNED  (int'(TABLE[index][1])),
      .PIPELINED (int'(TABLE[index][0]))
    ) check (
      .clk     (clk),
      .done    (done[index]),
      .errors  (errors[index]),
      .checked (checked[index])
    );
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  initial begin
    int total_errors;
    int total_checked;
    bit all_done;

    all_done = 1'b0;
    while (!all_done) begin
      @(posedge clk);
      all_done = 1'b1;
      for (int index = 0; index < CONFIGS; index++) begin
        if (done[index] !== 1'b1) begin
          all_done = 1'b0;
        end
      end
    end

    total_errors  = 0;
    total_checked = 0;
    for (int index = 0; index < CONFIGS; index++) begin
      $display("config %2d: %0dx%0d signed %0d/%0d pipelined %0d: %0d products, %0d errors",
               index, TABLE[index][4], TABLE[index][3], TABLE[index][2], TABLE[index][1],
               TABLE[index][0], checked[index], errors[index]);
      total_errors  = total_errors + errors[index];
      total_checked = total_checked + checked[index];
    end

    if (total_errors == 0) begin
      $display("PASS booth_mul_tb: %0d products in %0d configurations", total_checked, CONFIGS);
    end else begin
      $display("FAIL booth_mul_tb: %0d errors in %0d products", total_errors, total_checked);
    end
    $finish;
  end

endmodule
