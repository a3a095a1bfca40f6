// ============================================================================
// rast_tile.sv
// Sample tile, sixteen samples of one stamp per clock
// ============================================================================

module rast_tile
  import rast_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          stall,

  input  logic [TILE_UNIT_W-1:0]        op_ux,
  input  logic [TILE_UNIT_W-1:0]        op_uy,
  input  logic [HALF_WIDTH_W-1:0]       op_half_width,
  input  logic [LENGTH_W-1:0]           op_length,
  input  logic [PROFILE_BITS-1:0]       op_profile,

  input  logic                          st_valid,
  input  logic [ST_PERP_W-1:0]          st_perp,
  input  logic [ST_AXIAL_W-1:0]         st_axial,

  output logic                          px_valid,
  output logic [COVERAGE_W-1:0]         px_coverage,

  input  logic                          scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]   scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]   scan_out
);

  // ==========================================================================
  // Sizes and sample grid
  // ==========================================================================

  localparam int OFFSETS      = 8;
  localparam int MULTIPLE_W   = TILE_UNIT_W + 5;
  localparam int HALF_W       = HALF_WIDTH_W + 2;
  localparam int PERP_WIDE_W  = ST_PERP_W + 1;
  localparam int AXIAL_WIDE_W = ST_AXIAL_W + 1;
  localparam int INDEX_W      = $clog2(PROFILE_WEIGHTS);
  localparam int PIXEL_SUM_W  = 10;

  // A sample offset moves a distance by at most 7,680 units of 2^-10 pixel.
  // A base beyond +-16,384 therefore gives index 0 or 31 whatever the
  // offset, so the bases are saturated to 15 bits before stage 3.
  localparam int BASE_W       = 15;

  // Sample position inside its pixel, in sixteenths
  function automatic int grid_x(int sample);
    case (sample % SAMPLES_PER_PIXEL)
      0:       return 6;
      1:       return 14;
      2:       return 2;
      default: return 10;
    endcase
  endfunction

  function automatic int grid_y(int sample);
    case (sample % SAMPLES_PER_PIXEL)
      0:       return 2;
      1:       return 6;
      2:       return 10;
      default: return 14;
    endcase
  endfunction

  // Index k of the offset o = 4k + 2 from the stamp origin
  function automatic int offset_x(int sample);
    return (16 * ((sample / SAMPLES_PER_PIXEL) % 2) + grid_x(sample) - 2) / 4;
  endfunction

  function automatic int offset_y(int sample);
    return (16 * ((sample / SAMPLES_PER_PIXEL) / 2) + grid_y(sample) - 2) / 4;
  endfunction

  // ==========================================================================
  // Reset and stage clock gates
  // ==========================================================================

  logic reset_n_pin;
  logic tile_reset;
  logic stage_enable;

  always_ff @(posedge clk) begin
    reset_n_pin <= rst_n;
  end

  assign tile_reset = !reset_n_pin;

  // Gates stay open during reset so that the valids clear under a stall.
  assign stage_enable = !stall || tile_reset;

  logic input_clk;
  logic offset_clk;
  logic index_clk;
  logic lookup_clk;
  logic product_clk;
  logic weight_clk;
  logic output_clk;

  rast_clock_gate input_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  rast_clock_gate offset_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  rast_clock_gate index_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  rast_clock_gate lookup_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  rast_clock_gate product_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  rast_clock_gate weight_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  rast_clock_gate output_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // ==========================================================================
  // Stage 1: input registers
  // ==========================================================================

  logic                       input_valid;
  logic [TILE_UNIT_W-1:0]     input_ux;
  logic [TILE_UNIT_W-1:0]     input_uy;
  logic [HALF_WIDTH_W-1:0]    input_half_width;
  logic [LENGTH_W-1:0]        input_length;
  logic [PROFILE_BITS-1:0]    input_profile;
  logic [ST_PERP_W-1:0]       input_perp;
  logic [ST_AXIAL_W-1:0]      input_axial;

  always_ff @(posedge input_clk) begin
    if (tile_reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= st_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_ux         <= op_ux;
    input_uy         <= op_uy;
    input_half_width <= op_half_width;
    input_length     <= op_length;
    input_profile    <= op_profile;
    input_perp       <= st_perp;
    input_axial      <= st_axial;
  end

  // ==========================================================================
  // Stage 2: offset multiples and stamp bases
  // ==========================================================================

  logic [OFFSETS-1:0][MULTIPLE_W-1:0] ux_times;
  logic [OFFSETS-1:0][MULTIPLE_W-1:0] uy_times;

  rast_tile_multiples #(
    .MULTIPLE_W (MULTIPLE_W)
  ) ux_multiples (
    .unit     (input_ux),
    .multiple (ux_times)
  );

  rast_tile_multiples #(
    .MULTIPLE_W (MULTIPLE_W)
  ) uy_multiples (
    .unit     (input_uy),
    .multiple (uy_times)
  );

  // Half-width h in units of 2^-10
  logic [HALF_W-1:0]        half;
  logic [PERP_WIDE_W-1:0]   perp_below;
  logic [PERP_WIDE_W-1:0]   perp_above;
  logic [AXIAL_WIDE_W-1:0]  axial_above;
  logic [AXIAL_WIDE_W-1:0]  end_above;

  assign half = {input_half_width, 2'b00};

  assign perp_below = PERP_WIDE_W'($signed(input_perp)) - PERP_WIDE_W'(half);

  rast_tile_add3 #(
    .WIDTH (PERP_WIDE_W)
  ) perp_above_sum (
    .first    (PERP_WIDE_W'($signed(input_perp))),
    .second   (PERP_WIDE_W'(half)),
    .third    ('1),
    .carry_in (1'b0),
    .sum      (perp_above)
  );

  rast_tile_add3 #(
    .WIDTH (AXIAL_WIDE_W)
  ) axial_above_sum (
    .first    (AXIAL_WIDE_W'($signed(input_axial))),
    .second   (AXIAL_WIDE_W'(half)),
    .third    ('1),
    .carry_in (1'b0),
    .sum      (axial_above)
  );

  // L + h + ~a = ~(a - L - h), one carry-save level instead of two subtractions
  rast_tile_add3 #(
    .WIDTH (AXIAL_WIDE_W)
  ) end_above_sum (
    .first    (AXIAL_WIDE_W'(input_length)),
    .second   (AXIAL_WIDE_W'(half)),
    .third    (~AXIAL_WIDE_W'($signed(input_axial))),
    .carry_in (1'b0),
    .sum      (end_above)
  );

  function automatic logic [BASE_W-1:0] saturate(logic [AXIAL_WIDE_W-1:0] value);
    logic sign;
    sign = value[AXIAL_WIDE_W-1];
    if (!sign && (|value[AXIAL_WIDE_W-2:BASE_W-1])) begin
      return {1'b0, {(BASE_W-1){1'b1}}};
    end
    if (sign && !(&value[AXIAL_WIDE_W-2:BASE_W-1])) begin
      return {1'b1, {(BASE_W-1){1'b0}}};
    end
    return value[BASE_W-1:0];
  endfunction

  // Saturation commutes with inversion, so the last base is inverted after it.
  logic [BASE_W-1:0] perp_minus_half;
  logic [BASE_W-1:0] perp_plus_half;
  logic [BASE_W-1:0] axial_plus_half;
  logic [BASE_W-1:0] axial_minus_end;

  assign perp_minus_half = saturate(AXIAL_WIDE_W'($signed(perp_below)));
  assign perp_plus_half  = saturate(AXIAL_WIDE_W'($signed(perp_above)));
  assign axial_plus_half = saturate(axial_above);
  assign axial_minus_end = ~saturate(end_above);

  logic                               offset_valid;
  logic [PROFILE_BITS-1:0]            offset_profile;
  logic [OFFSETS-1:0][MULTIPLE_W-1:0] offset_ux_times;
  logic [OFFSETS-1:0][MULTIPLE_W-1:0] offset_uy_times;
  logic [BASE_W-1:0]                  offset_perp_minus_half;
  logic [BASE_W-1:0]                  offset_perp_plus_half;
  logic [BASE_W-1:0]                  offset_axial_plus_half;
  logic [BASE_W-1:0]                  offset_axial_minus_end;

  always_ff @(posedge offset_clk) begin
    if (tile_reset) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= input_valid;
    end
  end

  always_ff @(posedge offset_clk) begin
    offset_profile         <= input_profile;
    offset_ux_times        <= ux_times;
    offset_uy_times        <= uy_times;
    offset_perp_minus_half <= perp_minus_half;
    offset_perp_plus_half  <= perp_plus_half;
    offset_axial_plus_half <= axial_plus_half;
    offset_axial_minus_end <= axial_minus_end;
  end

  // ==========================================================================
  // Stage 3: profile indices
  // ==========================================================================

  logic [SAMPLES_PER_STAMP-1:0][INDEX_W-1:0] perp_index;
  logic [SAMPLES_PER_STAMP-1:0][INDEX_W-1:0] end_index;

  for (genvar sample = 0; sample < SAMPLES_PER_STAMP; sample++) begin : sample_index
    rast_tile_index #(
      .MULTIPLE_W (MULTIPLE_W),
      .BASE_W     (BASE_W),
      .INDEX_W    (INDEX_W)
    ) index (
      .ux_times_ox     (offset_ux_times[offset_x(sample)]),
      .ux_times_oy     (offset_ux_times[offset_y(sample)]),
      .uy_times_ox     (offset_uy_times[offset_x(sample)]),
      .uy_times_oy     (offset_uy_times[offset_y(sample)]),
      .perp_minus_half (offset_perp_minus_half),
      .perp_plus_half  (offset_perp_plus_half),
      .axial_plus_half (offset_axial_plus_half),
      .axial_minus_end (offset_axial_minus_end),
      .perp_index      (perp_index[sample]),
      .end_index       (end_index[sample])
    );
  end

  logic                                      index_valid;
  logic [PROFILE_BITS-1:0]                   index_profile;
  logic [SAMPLES_PER_STAMP-1:0][INDEX_W-1:0] index_perp;
  logic [SAMPLES_PER_STAMP-1:0][INDEX_W-1:0] index_end;

  always_ff @(posedge index_clk) begin
    if (tile_reset) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= offset_valid;
    end
  end

  always_ff @(posedge index_clk) begin
    index_profile <= offset_profile;
    index_perp    <= perp_index;
    index_end     <= end_index;
  end

  // ==========================================================================
  // Stage 4: profile lookup
  // ==========================================================================

  logic [SAMPLES_PER_STAMP-1:0][7:0] perp_weight;
  logic [SAMPLES_PER_STAMP-1:0][7:0] end_weight;

  rast_tile_lookup #(
    .INDEX_W (INDEX_W)
  ) lookup (
    .profile     (index_profile),
    .perp_index  (index_perp),
    .end_index   (index_end),
    .perp_weight (perp_weight),
    .end_weight  (end_weight)
  );

  logic                              lookup_valid;
  logic [SAMPLES_PER_STAMP-1:0][7:0] lookup_perp_weight;
  logic [SAMPLES_PER_STAMP-1:0][7:0] lookup_end_weight;

  always_ff @(posedge lookup_clk) begin
    if (tile_reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= index_valid;
    end
  end

  always_ff @(posedge lookup_clk) begin
    lookup_perp_weight <= perp_weight;
    lookup_end_weight  <= end_weight;
  end

  // ==========================================================================
  // Stage 5: weight products in carry-save form
  // ==========================================================================

  logic                               product_valid;
  logic [SAMPLES_PER_STAMP-1:0][15:0] product;

  always_ff @(posedge product_clk) begin
    if (tile_reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= lookup_valid;
    end
  end

  // The multiplier's carry-save register is this stage's register bank.
  for (genvar sample = 0; sample < SAMPLES_PER_STAMP; sample++) begin : sample_product
    rast_booth_mul #(
      .A_W       (8),
      .B_W       (8),
      .A_SIGNED  (0),
      .B_SIGNED  (0),
      .PIPELINED (1)
    ) multiplier (
      .clk     (product_clk),
      .a       (lookup_perp_weight[sample]),
      .b       (lookup_end_weight[sample]),
      .product (product[sample])
    );
  end

  // ==========================================================================
  // Stage 6: rounded sample weights
  // ==========================================================================

  logic [SAMPLES_PER_STAMP-1:0][7:0] rounded;

  for (genvar sample = 0; sample < SAMPLES_PER_STAMP; sample++) begin : sample_round
    logic [15:0] half_up;

    assign half_up         = product[sample] + 16'd128;
    assign rounded[sample] = half_up[15:8];
  end

  logic                              weight_valid;
  logic [SAMPLES_PER_STAMP-1:0][7:0] weight;

  always_ff @(posedge weight_clk) begin
    if (tile_reset) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= product_valid;
    end
  end

  always_ff @(posedge weight_clk) begin
    weight <= rounded;
  end

  // ==========================================================================
  // Stage 7: pixel coverage and output registers
  // ==========================================================================

  // A sample weight is at most 254, so (sum + 2) / 4 never exceeds 254 and
  // the saturation at 255 needs no logic.
  logic [COVERAGE_W-1:0] coverage;

  for (genvar pixel = 0; pixel < PIXELS_PER_STAMP; pixel++) begin : pixel_sum
    logic [PIXEL_SUM_W-1:0] total;

    assign total = PIXEL_SUM_W'(weight[SAMPLES_PER_PIXEL*pixel])
                 + PIXEL_SUM_W'(weight[SAMPLES_PER_PIXEL*pixel+1])
                 + PIXEL_SUM_W'(weight[SAMPLES_PER_PIXEL*pixel+2])
                 + PIXEL_SUM_W'(weight[SAMPLES_PER_PIXEL*pixel+3])
                 + PIXEL_SUM_W'(2);

    assign coverage[8*pixel +: 8] = total[PIXEL_SUM_W-1:2];
  end

  logic output_valid;

  assign output_valid = weight_valid && !tile_reset;

  always_ff @(posedge output_clk) begin
    if (tile_reset) begin
      px_valid <= 1'b0;
    end else begin
      px_valid <= weight_valid;
    end
  end

  // Coverage is cleared with the valid, including the edge that starts a reset.
  always_ff @(posedge output_clk) begin
    if (output_valid) begin
      px_coverage <= coverage;
    end else begin
      px_coverage <= '0;
    end
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched by the flow.
  assign scan_out = '0;

endmodule
