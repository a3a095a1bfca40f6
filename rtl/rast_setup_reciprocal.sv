// ============================================================================
// rast_setup_reciprocal.sv
// Reciprocal of the major difference for the row estimate
// ============================================================================

module rast_setup_reciprocal (
  input  logic        seed_clk,
  input  logic        tree_clk,
  input  logic        product_clk,
  input  logic        result_clk,

  input  logic [24:0] divisor,
  output logic [17:0] reciprocal
);

  // ==========================================================================
  // Seed lookup
  // ==========================================================================

  logic [17:0] seed_a;
  logic [8:0]  seed_b;

  rast_setup_reciprocal_seed u_seed (
    .index  (divisor[23:17]),
    .seed_a (seed_a),
    .seed_b (seed_b)
  );

  // Offset from the centre of the seed interval, the low divisor bits with
  // the top one inverted
  logic [17:0] seed_a_q;
  logic [8:0]  seed_b_q;
  logic [9:0]  offset;

  always_ff @(posedge seed_clk) begin
    seed_a_q <= seed_a;
    seed_b_q <= seed_b;
    offset   <= {~divisor[16], divisor[15:7]};
  end

  // ==========================================================================
  // Tangent step
  // ==========================================================================

  logic [18:0] product;

  rast_booth_mul #(
    .A_W       (10),
    .B_W       (9),
    .A_SIGNED  (1),
    .B_SIGNED  (0),
    .PIPELINED (1)
  ) u_tangent_mul (
    .clk     (tree_clk),
    .a       (offset),
    .b       (seed_b_q),
    .product (product)
  );

  logic [17:0] tree_a;
  logic [17:0] product_a;
  logic [10:0] correction;

  always_ff @(posedge tree_clk) begin
    tree_a <= seed_a_q;
  end

  always_ff @(posedge product_clk) begin
    product_a  <= tree_a;
    correction <= product[18:8];
  end

  always_ff @(posedge result_clk) begin
    reciprocal <= product_a - 18'($signed(correction));
  end

endmodule
