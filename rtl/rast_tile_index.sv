// ============================================================================
// rast_tile_index.sv
// Perpendicular and endcap profile indices of one sample
// ============================================================================

module rast_tile_index
  import rast_pkg::*;
#(
  parameter int MULTIPLE_W = TILE_UNIT_W + 5,
  parameter int BASE_W     = 15,
  parameter int INDEX_W    = $clog2(PROFILE_WEIGHTS)
) (
  input  logic [MULTIPLE_W-1:0]    ux_times_ox,
  input  logic [MULTIPLE_W-1:0]    ux_times_oy,
  input  logic [MULTIPLE_W-1:0]    uy_times_ox,
  input  logic [MULTIPLE_W-1:0]    uy_times_oy,
  input  logic [BASE_W-1:0]        perp_minus_half,
  input  logic [BASE_W-1:0]        perp_plus_half,
  input  logic [BASE_W-1:0]        axial_plus_half,
  input  logic [BASE_W-1:0]        axial_minus_end,
  output logic [INDEX_W-1:0]       perp_index,
  output logic [INDEX_W-1:0]       end_index
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // Sums are in units of 2^-18 pixel, so bit 15 upwards counts eighth-pixels.
  localparam int FRACTION_BITS = 8;
  localparam int STEP_SHIFT    = 15;
  localparam int SUM_W         = BASE_W + FRACTION_BITS + 1;
  localparam int STEPS_W       = SUM_W - STEP_SHIFT;

  function automatic logic [INDEX_W-1:0] clamp_index(logic [STEPS_W-1:0] steps);
    if (steps[STEPS_W-1]) begin
      return '0;
    end
    if (|steps[STEPS_W-2:INDEX_W]) begin
      return '1;
    end
    return steps[INDEX_W-1:0];
  endfunction

  // ==========================================================================
  // Distances beyond the half-width
  // ==========================================================================

  // The sample offset is summed with the stamp base in carry-save form, so
  // floor(offset / 2^8) never needs its own adder. The negative sides use
  // ~(x + h - 1) = -x - h, which avoids an absolute value and a negation.
  logic [SUM_W-1:0] positive_side;
  logic [SUM_W-1:0] negative_side;
  logic [SUM_W-1:0] before_start;
  logic [SUM_W-1:0] beyond_end;

  rast_tile_add3 #(
    .WIDTH (SUM_W)
  ) positive_sum (
    .first    (SUM_W'($signed({perp_minus_half, FRACTION_BITS'(0)}))),
    .second   (SUM_W'($signed(ux_times_oy))),
    .third    (~SUM_W'($signed(uy_times_ox))),
    .carry_in (1'b1),
    .sum      (positive_side)
  );

  rast_tile_add3 #(
    .WIDTH (SUM_W)
  ) negative_sum (
    .first    (SUM_W'($signed({perp_plus_half, FRACTION_BITS'(0)}))),
    .second   (SUM_W'($signed(ux_times_oy))),
    .third    (~SUM_W'($signed(uy_times_ox))),
    .carry_in (1'b1),
    .sum      (negative_side)
  );

  rast_tile_add3 #(
    .WIDTH (SUM_W)
  ) start_sum (
    .first    (SUM_W'($signed({axial_plus_half, FRACTION_BITS'(0)}))),
    .second   (SUM_W'($signed(ux_times_ox))),
    .third    (SUM_W'($signed(uy_times_oy))),
    .carry_in (1'b0),
    .sum      (before_start)
  );

  rast_tile_add3 #(
    .WIDTH (SUM_W)
  ) end_sum (
    .first    (SUM_W'($signed({axial_minus_end, FRACTION_BITS'(0)}))),
    .second   (SUM_W'($signed(ux_times_ox))),
    .third    (SUM_W'($signed(uy_times_oy))),
    .carry_in (1'b0),
    .sum      (beyond_end)
  );

  // ==========================================================================
  // Clamped indices
  // ==========================================================================

  logic [INDEX_W-1:0] positive_index;
  logic [INDEX_W-1:0] negative_index;
  logic [INDEX_W-1:0] start_index;
  logic [INDEX_W-1:0] finish_index;

  assign positive_index = clamp_index(positive_side[SUM_W-1:STEP_SHIFT]);
  assign negative_index = clamp_index(~negative_side[SUM_W-1:STEP_SHIFT]);
  assign start_index    = clamp_index(~before_start[SUM_W-1:STEP_SHIFT]);
  assign finish_index   = clamp_index(beyond_end[SUM_W-1:STEP_SHIFT]);

  // The index is monotonic, so the index of |d| or of max(-a, a - L) is the
  // larger of the two side indices.
  assign perp_index = (positive_index > negative_index) ? positive_index : negative_index;
  assign end_index  = (start_index > finish_index) ? start_index : finish_index;

endmodule
