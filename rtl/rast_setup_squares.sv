// ============================================================================
// rast_setup_squares.sv
// Sum of two squares with a carry-save tree
// ============================================================================

module rast_setup_squares #(
  parameter int WIDTH = 25
) (
  input  logic                 clk,
  input  logic [WIDTH-1:0]     a,
  input  logic [WIDTH-1:0]     b,
  output logic [2*WIDTH:0]     sum
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int SUM_W = 2 * WIDTH + 1;

  // Bits of one folded square in a column, its cross products and the
  // diagonal bit of an even column
  function automatic int column_height(int column);
    int count;
    count = 0;
    for (int low = 0; low < WIDTH; low++) begin
      for (int high = low; high < WIDTH; high++) begin
        if (((high == low) ? 2 * low : low + high + 1) == column) begin
          count = count + 1;
        end
      end
    end
    return count;
  endfunction

  function automatic int tallest_column();
    int tallest;
    tallest = 0;
    for (int column = 0; column < SUM_W; column++) begin
      if (2 * column_height(column) > tallest) begin
        tallest = 2 * column_height(column);
      end
    end
    return tallest;
  endfunction

  localparam int ROWS = tallest_column();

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

  // ==========================================================================
  // Folded partial products
  // ==========================================================================

  // A square needs each cross product once, at twice its weight, so bit pair
  // (low, high) sits in column low + high + 1. Every column is filled from
  // row 0 upwards, which keeps the rows dense for the tree.
  logic [SUM_W-1:0] partial [ROWS];

  always_comb begin
    int height [SUM_W];
    int column;

    for (int index = 0; index < SUM_W; index++) begin
      height[index] = 0;
    end
    for (int row = 0; row < ROWS; row++) begin
      partial[row] = '0;
    end

    for (int low = 0; low < WIDTH; low++) begin
      for (int high = low; high < WIDTH; high++) begin
        column = (high == low) ? 2 * low : low + high + 1;

        partial[height[column]][column] = a[low] & a[high];
        height[column] = height[column] + 1;

        partial[height[column]][column] = b[low] & b[high];
        height[column] = height[column] + 1;
      end
    end
  end

  // ==========================================================================
  // Carry-save tree
  // ==========================================================================

  for (genvar level = 0; level <= LEVELS; level++) begin : tree_level
    localparam int COUNT = rows_at_level(level);

    logic [SUM_W-1:0] row [COUNT];

    if (level == 0) begin : leaves
      assign row = partial;
    end else begin : reduction
      localparam int ABOVE  = rows_at_level(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : compressor
        logic [SUM_W-1:0] first;
        logic [SUM_W-1:0] second;
        logic [SUM_W-1:0] third;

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

  logic [SUM_W-1:0] sum_row;
  logic [SUM_W-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row   <= tree_level[LEVELS].row[0];
    carry_row <= tree_level[LEVELS].row[1];
  end

  assign sum = sum_row + carry_row;

endmodule
