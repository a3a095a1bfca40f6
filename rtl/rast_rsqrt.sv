// ============================================================================
// rast_rsqrt.sv
// Reciprocal square root, seed table and Newton step
// ============================================================================

module rast_rsqrt (
  input  logic        seed_clk,
  input  logic        tree_clk,
  input  logic        product_clk,
  input  logic        result_clk,

  input  logic [27:0] mantissa,
  output logic [27:0] seed_mantissa,
  output logic [24:0] y1
);

  // ==========================================================================
  // Seed lookup
  // ==========================================================================

  logic [6:0]  index;
  logic [24:0] seed_a;
  logic [24:0] seed_b;

  assign index = mantissa[27] ? {1'b1, mantissa[26:21]} : {1'b0, mantissa[25:20]};

  rast_rsqrt_seed u_seed (
    .index  (index),
    .seed_a (seed_a),
    .seed_b (seed_b)
  );

  logic [24:0] seed_a_q;
  logic [24:0] seed_b_q;

  always_ff @(posedge seed_clk) begin
    seed_mantissa <= mantissa;
    seed_a_q      <= seed_a;
    seed_b_q      <= seed_b;
  end

  // ==========================================================================
  // Newton step
  // ==========================================================================

  logic [52:0] product;

  rast_booth_mul #(
    .A_W       (28),
    .B_W       (25),
    .A_SIGNED  (0),
    .B_SIGNED  (0),
    .PIPELINED (1)
  ) u_newton_mul (
    .clk     (tree_clk),
    .a       (seed_mantissa),
    .b       (seed_b_q),
    .product (product)
  );

  logic [24:0] tree_a;
  logic [24:0] product_a;
  logic [24:0] correction;

  always_ff @(posedge tree_clk) begin
    tree_a <= seed_a_q;
  end

  always_ff @(posedge product_clk) begin
    product_a  <= tree_a;
    correction <= product[52:28];
  end

  always_ff @(posedge result_clk) begin
    y1 <= product_a - correction;
  end

endmodule
