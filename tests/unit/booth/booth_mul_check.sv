// ============================================================================
// booth_mul_check.sv
// Checks one multiplier configuration against native multiplication
// ============================================================================

module booth_mul_check #(
  parameter int A_W          = 8,
  parameter int B_W          = 8,
  parameter int A_SIGNED     = 0,
  parameter int B_SIGNED     = 0,
  parameter int PIPELINED    = 0,
  parameter int RANDOM_COUNT = 20000
) (
  input  logic clk,
  output logic done,
  output int   errors,
  output int   checked
);

  localparam int PRODUCT_W  = A_W + B_W;
  localparam int EXHAUSTIVE = (PRODUCT_W <= 16) ? 1 : 0;

  logic [A_W-1:0]       a;
  logic [B_W-1:0]       b;
  logic [PRODUCT_W-1:0] product;

  rast_booth_mul #(
    .A_W       (A_W),
    .B_W       (B_W),
    .A_SIGNED  (A_SIGNED),
    .B_SIGNED  (B_SIGNED),
    .PIPELINED (PIPELINED)
  ) multiplier (
    .clk     (clk),
    .a       (a),
    .b       (b),
    .product (product)
  );

  // ==========================================================================
  // Reference product
  // ==========================================================================

  function automatic logic [PRODUCT_W-1:0] expected_product(logic [A_W-1:0] x, logic [B_W-1:0] y);
    logic [PRODUCT_W-1:0] x_wide;
    logic [PRODUCT_W-1:0] y_wide;
    if (A_SIGNED != 0) begin
      x_wide = PRODUCT_W'($signed(x));
    end else begin
      x_wide = PRODUCT_W'(x);
    end
    if (B_SIGNED != 0) begin
      y_wide = PRODUCT_W'($signed(y));
    end else begin
      y_wide = PRODUCT_W'(y);
    end
    return x_wide * y_wide;
  endfunction

  function automatic logic [127:0] random_bits();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Corner operands: zero, one, all ones, and the two signed extremes
  function automatic logic [127:0] corner_value(int width, int choice);
    logic [127:0] value;
    value = '0;
    case (choice)
      0: value = '0;
      1: value = 128'd1;
      2: value = {128{1'b1}};
      3: value = 128'd1 << (width - 1);
      default: value = (128'd1 << (width - 1)) - 128'd1;
    endcase
    return value;
  endfunction

  // ==========================================================================
  // Stimulus and comparison
  // ==========================================================================

  task automatic apply(logic [A_W-1:0] x, logic [B_W-1:0] y);
    logic [PRODUCT_W-1:0] expected;
    a = x;
    b = y;
    expected = expected_product(x, y);
    if (PIPELINED != 0) begin
      @(negedge clk);
    end else begin
      #1;
    end
    checked = checked + 1;
    if (product !== expected) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("ERROR booth %0dx%0d signed %0d/%0d pipelined %0d: a=%h b=%h product=%h expected=%h",
                 A_W, B_W, A_SIGNED, B_SIGNED, PIPELINED, x, y, product, expected);
      end
    end
    if (PIPELINED == 0) begin
      @(negedge clk);
    end
  endtask

  initial begin
    done    = 1'b0;
    errors  = 0;
    checked = 0;
    a       = '0;
    b       = '0;
    @(negedge clk);

    if (EXHAUSTIVE != 0) begin
      for (int x = 0; x < (1 << A_W); x++) begin
        for (int y = 0; y < (1 << B_W); y++) begin
          apply(A_W'(x), B_W'(y));
        end
      end
    end else begin
      for (int count = 0; count < RANDOM_COUNT; count++) begin
        logic [127:0] x;
        logic [127:0] y;
        x = random_bits();
        y = random_bits();
        if ($urandom_range(7) == 0) begin
          x = corner_value(A_W, $urandom_range(4));
        end
        if ($urandom_range(7) == 0) begin
          y = corner_value(B_W, $urandom_range(4));
        end
        apply(A_W'(x), B_W'(y));
      end
    end

    done = 1'b1;
  end

endmodule
