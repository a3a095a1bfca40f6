// ============================================================================
// rast_tile_multiples.sv
// Sample offset multiples of one unit vector component
// ============================================================================

module rast_tile_multiples
  import rast_pkg::*;
#(
  parameter int MULTIPLE_W = TILE_UNIT_W + 5
) (
  input  logic [TILE_UNIT_W-1:0]       unit,
  output logic [7:0][MULTIPLE_W-1:0]   multiple
);

  logic [MULTIPLE_W-1:0] value;

  assign value = MULTIPLE_W'($signed(unit));

  // Offset o = 4k + 2 in sixteenths, product in units of 2^-18
  assign multiple[0] = value << 1;
  assign multiple[1] = (value << 3) - (value << 1);
  assign multiple[2] = (value << 3) + (value << 1);
  assign multiple[3] = (value << 4) - (value << 1);
  assign multiple[4] = (value << 4) + (value << 1);
  assign multiple[7] = (value << 5) - (value << 1);

  rast_tile_add3 #(
    .WIDTH (MULTIPLE_W)
  ) times_22 (
    .first    (value << 4),
    .second   (value << 2),
    .third    (value << 1),
    .carry_in (1'b0),
    .sum      (multiple[5])
  );

  rast_tile_add3 #(
    .WIDTH (MULTIPLE_W)
  ) times_26 (
    .first    (value << 4),
    .second   (value << 3),
    .third    (value << 1),
    .carry_in (1'b0),
    .sum      (multiple[6])
  );

endmodule
