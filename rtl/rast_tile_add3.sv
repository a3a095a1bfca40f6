// ============================================================================
// rast_tile_add3.sv
// Three-operand adder with one carry-save level
// ============================================================================

module rast_tile_add3 #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] save_sum;
  logic [WIDTH-1:0] majority;
  logic [WIDTH-1:0] save_carry;

  assign save_sum   = first ^ second ^ third;
  assign majority   = (first & second) | (first & third) | (second & third);
  assign save_carry = {majority[WIDTH-2:0], carry_in};

  assign sum = save_sum + save_carry;

endmodule
