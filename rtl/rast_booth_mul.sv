// ============================================================================
// rast_booth_mul.sv
// Radix-4 Booth multiplier with carry-save tree
// ============================================================================

module rast_booth_mul #(
  parameter int A_W       = 8,
  parameter int B_W       = 8,
  parameter int A_SIGNED  = 0,
  parameter int B_SIGNED  = 0,
  parameter int PIPELINED = 0
) (
  input  logic                 clk,
  input  logic [A_W-1:0]       a,
  input  logic [B_W-1:0]       b,
  output logic [A_W+B_W-1:0]   product
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int PRODUCT_W      = A_W + B_W;
  localparam int MULTIPLICAND_W = (A_SIGNED != 0) ? A_W : A_W + 1;
  localparam int PARTIAL_W      = MULTIPLICAND_W + 1;
  localparam int DIGITS         = (B_W + ((B_SIGNED != 0) ? 0 : 1) + 1) / 2;
  localparam int MULTIPLIER_W   = 2 * DIGITS;

  // The negation bits sit at even positions below the first sign constant,
  // so they are merged into its row whenever the two do not overlap.
  localparam int MERGED_ROW     = (2 * (DIGITS - 1) < PARTIAL_W - 1) ? 1 : 0;
  localparam int ROWS           = DIGITS + 2 - MERGED_ROW;

  function automatic int rows_at_level(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // Each partial product row carries an inverted sign bit in place of its
  // sign extension. This constant removes the bias that the inversion adds.
  function automatic logic [PRODUCT_W-1:0] sign_constant();
    logic [PRODUCT_W-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (PARTIAL_W - 1 + 2 * digit < PRODUCT_W) begin
        total = total - (PRODUCT_W'(1) << (PARTIAL_W - 1 + 2 * digit));
      end
    end
    return total;
  endfunction

  localparam logic [PRODUCT_W-1:0] SIGN_CONSTANT = sign_constant();

  // ==========================================================================
  // Operand extension
  // ==========================================================================

  logic [PARTIAL_W-1:0]    single;
  logic [PARTIAL_W-1:0]    double;
  logic [MULTIPLIER_W:0]   recode;

  if (A_SIGNED != 0) begin : signed_a
    assign single = PARTIAL_W'($signed(a));
  end else begin : unsigned_a
    assign single = PARTIAL_W'(a);
  end

  assign double = single << 1;

  if (B_SIGNED != 0) begin : signed_b
    assign recode = {MULTIPLIER_W'($signed(b)), 1'b0};
  end else begin : unsigned_b
    assign recode = {MULTIPLIER_W'(b), 1'b0};
  end

  // ==========================================================================
  // Booth digits and partial products
  // ==========================================================================

  logic [PRODUCT_W-1:0] partial [ROWS];
  logic [PRODUCT_W-1:0] negation;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : booth_digit
    logic                 high;
    logic                 middle;
    logic                 low;
    logic                 one;
    logic                 two;
    logic [PARTIAL_W-1:0] magnitude;
    logic [PARTIAL_W-1:0] selected;

    assign high   = recode[2*digit+2];
    assign middle = recode[2*digit+1];
    assign low    = recode[2*digit];

    assign one = middle ^ low;
    assign two = (high & ~middle & ~low) | (~high & middle & low);

    assign magnitude = one ? single : (two ? double : '0);
    assign selected  = magnitude ^ {PARTIAL_W{high}};

    assign partial[digit] = PRODUCT_W'({~selected[PARTIAL_W-1], selected[PARTIAL_W-2:0]}) << (2 * digit);
  end

  // Ones' complement of a negative digit is completed by a one at the
  // digit's own weight.
  always_comb begin
    negation = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      negation[2*digit] = recode[2*digit+2];
    end
  end

  if (MERGED_ROW != 0) begin : merged_correction
    assign partial[DIGITS] = SIGN_CONSTANT | negation;
  end else begin : split_correction
    assign partial[DIGITS]   = SIGN_CONSTANT;
    assign partial[DIGITS+1] = negation;
  end

  // ==========================================================================
  // Carry-save tree
  // ==========================================================================

  for (genvar level = 0; level <= LEVELS; level++) begin : tree_level
    localparam int COUNT = rows_at_level(level);

    logic [PRODUCT_W-1:0] row [COUNT];

    if (level == 0) begin : leaves
      assign row = partial;
    end else begin : reduction
      localparam int ABOVE  = rows_at_level(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : compressor
        logic [PRODUCT_W-1:0] first;
        logic [PRODUCT_W-1:0] second;
        logic [PRODUCT_W-1:0] third;

        assign first  = tree_level[level-1].row[3*group];
        assign second = tree_level[level-1].row[3*group+1];
        assign third  = tree_level[level-1].row[3*group+2];

        assign row[2*group]   = first ^ second ^ third;
        assign row[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : pass
        assign row[2*GROUPS+rest] = tree_level[level-1].row[3*GROUPS+rest];
      end
    end
  end

  // ==========================================================================
  // Final addition
  // ==========================================================================

  logic [PRODUCT_W-1:0] sum_row;
  logic [PRODUCT_W-1:0] carry_row;

  if (PIPELINED != 0) begin : registered
    always_ff @(posedge clk) begin
      sum_row   <= tree_level[LEVELS].row[0];
      carry_row <= tree_level[LEVELS].row[1];
    end
  end else begin : combinational
    assign sum_row   = tree_level[LEVELS].row[0];
    assign carry_row = tree_level[LEVELS].row[1];
  end

  assign product = sum_row + carry_row;

endmodule
