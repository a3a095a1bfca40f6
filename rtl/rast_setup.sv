// ============================================================================
// rast_setup.sv
// Line setup pipeline, primitive to line record
// ============================================================================

module rast_setup
  import rast_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        in_valid,
  output logic                        in_ready,
  input  prim_t                       in_prim,

  output logic                        prof_rd_en,
  output logic [PROFILE_INDEX_W-1:0]  prof_rd_addr,
  input  logic [PROFILE_BITS-1:0]     prof_rd_data,
  input  logic                        prof_rd_block,
  output logic                        prof_capture_pending,

  output logic                        out_valid,
  input  logic                        out_ready,
  output line_t                       out_line
);

  localparam int STAGES     = 17;
  localparam int READ_STAGE = 15;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Zeros above the leading one of a 25-bit value, 25 for zero
  function automatic logic [4:0] leading_zeros(input logic [24:0] value);
    logic [4:0] count;
    count = 5'd25;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      if (value[bit_index]) begin
        count = 5'(24 - bit_index);
      end
    end
    return count;
  endfunction

  // Band reciprocal T, an upper bound of 1 / unit_major in u1.4
  function automatic logic [5:0] band_reciprocal(input logic [27:0] unit_major);
    logic [5:0] reciprocal;
    if (unit_major >= 28'd67108864) begin
      reciprocal = 6'd16;
    end else begin
      case (unit_major[24:21])
        4'd0:    reciprocal = 6'd32;
        4'd1:    reciprocal = 6'd31;
        4'd2:    reciprocal = 6'd29;
        4'd3:    reciprocal = 6'd27;
        4'd4:    reciprocal = 6'd26;
        4'd5:    reciprocal = 6'd25;
        4'd6:    reciprocal = 6'd24;
        4'd7:    reciprocal = 6'd23;
        4'd8:    reciprocal = 6'd22;
        4'd9:    reciprocal = 6'd21;
        4'd10:   reciprocal = 6'd20;
        4'd11:   reciprocal = 6'd19;
        4'd12:   reciprocal = 6'd19;
        4'd13:   reciprocal = 6'd18;
        4'd14:   reciprocal = 6'd18;
        default: reciprocal = 6'd17;
      endcase
    end
    return reciprocal;
  endfunction

  // ==========================================================================
  // Flow control
  // ==========================================================================

  logic [STAGES:0] valid;
  logic            last_free;
  logic            profile_wait;
  logic            line_advance;
  logic            stage_enable;

  // The last stage empties on its own handshake, so a line leaves even while
  // a profile commit holds the rest of the pipeline.
  assign last_free    = !valid[STAGES] || out_ready;
  assign profile_wait = valid[READ_STAGE] && prof_rd_block;
  assign line_advance = last_free && !profile_wait;
  assign stage_enable = line_advance || !rst_n;

  assign in_ready   = line_advance && rst_n;
  assign out_valid  = valid[STAGES];
  assign valid[0]   = in_valid;

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  logic [STAGES:1] stage_clk;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage_gate
    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_valid
    logic stage_valid;

    always_ff @(posedge stage_clk[stage]) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= valid[stage-1];
      end
    end

    assign valid[stage] = stage_valid;
  end

  logic last_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (line_advance) begin
      last_valid <= valid[STAGES-1];
    end else if (out_ready) begin
      last_valid <= 1'b0;
    end
  end

  assign valid[STAGES] = last_valid;

  // ==========================================================================
  // Fields carried to the line record
  // ==========================================================================

  logic [LINE_ID_W-1:0]        s17_line_id;
  logic [HALF_WIDTH_W-1:0]     s12_half_width;
  logic [HALF_WIDTH_W-1:0]     s17_half_width;
  logic [PROFILE_INDEX_W-1:0]  s15_profile;

  rast_setup_delay #(.WIDTH(LINE_ID_W), .STAGES(17)) u_line_id_delay (
    .stage_clk (stage_clk[17:1]),
    .d         (in_prim.line_id),
    .q         (s17_line_id)
  );

  rast_setup_delay #(.WIDTH(HALF_WIDTH_W), .STAGES(12)) u_half_width_delay (
    .stage_clk (stage_clk[12:1]),
    .d         (in_prim.half_width),
    .q         (s12_half_width)
  );

  rast_setup_delay #(.WIDTH(HALF_WIDTH_W), .STAGES(5)) u_half_width_late_delay (
    .stage_clk (stage_clk[17:13]),
    .d         (s12_half_width),
    .q         (s17_half_width)
  );

  rast_setup_delay #(.WIDTH(PROFILE_INDEX_W), .STAGES(15)) u_profile_delay (
    .stage_clk (stage_clk[15:1]),
    .d         (in_prim.profile),
    .q         (s15_profile)
  );

  // ==========================================================================
  // Stage 1: differences and reach
  // ==========================================================================

  logic signed [COORD_W:0]  delta_x;
  logic signed [COORD_W:0]  delta_y;
  logic signed [COORD_W:0]  reverse_x;
  logic signed [COORD_W:0]  reverse_y;
  logic [12:0]              reach;

  assign delta_x   = {in_prim.x1[COORD_W-1], in_prim.x1} - {in_prim.x0[COORD_W-1], in_prim.x0};
  assign delta_y   = {in_prim.y1[COORD_W-1], in_prim.y1} - {in_prim.y0[COORD_W-1], in_prim.y0};
  assign reverse_x = {in_prim.x0[COORD_W-1], in_prim.x0} - {in_prim.x1[COORD_W-1], in_prim.x1};
  assign reverse_y = {in_prim.y0[COORD_W-1], in_prim.y0} - {in_prim.y1[COORD_W-1], in_prim.y1};
  assign reach     = {1'b0, in_prim.half_width} + 13'd1024;

  logic [COORD_W-1:0]          s1_abs_x;
  logic [COORD_W-1:0]          s1_abs_y;
  logic                        s1_x_negative;
  logic                        s1_y_negative;
  logic signed [COORD_W-1:0]   s1_x0;
  logic signed [COORD_W-1:0]   s1_y0;
  logic signed [COORD_W-1:0]   s1_x1;
  logic signed [COORD_W-1:0]   s1_y1;
  logic [12:0]                 s1_reach_major;

  always_ff @(posedge stage_clk[1]) begin
    s1_abs_x       <= delta_x[COORD_W] ? reverse_x[COORD_W-1:0] : delta_x[COORD_W-1:0];
    s1_abs_y       <= delta_y[COORD_W] ? reverse_y[COORD_W-1:0] : delta_y[COORD_W-1:0];
    s1_x_negative  <= delta_x[COORD_W];
    s1_y_negative  <= delta_y[COORD_W];
    s1_x0          <= in_prim.x0;
    s1_y0          <= in_prim.y0;
    s1_x1          <= in_prim.x1;
    s1_y1          <= in_prim.y1;
    s1_reach_major <= reach + {1'b0, reach[12:1]};
  end

  // ==========================================================================
  // Stage 2: major axis, direction and normalization
  // ==========================================================================

  // Both axes are normalized while the compare runs, and the compare only
  // selects. The major difference's leading one lands at bit 24, so the
  // squares below are already normalized for the reciprocal square roots.
  logic        swap;
  logic        exchange;
  logic [4:0]  shift_x;
  logic [4:0]  shift_y;
  logic [24:0] x_by_x;
  logic [24:0] y_by_x;
  logic [24:0] x_by_y;
  logic [24:0] y_by_y;

  assign swap     = s1_abs_y > s1_abs_x;
  assign exchange = swap ? s1_y_negative : s1_x_negative;

  assign shift_x = leading_zeros({1'b0, s1_abs_x});
  assign shift_y = leading_zeros({1'b0, s1_abs_y});
  assign x_by_x  = {1'b0, s1_abs_x} << shift_x;
  assign y_by_x  = {1'b0, s1_abs_y} << shift_x;
  assign x_by_y  = {1'b0, s1_abs_x} << shift_y;
  assign y_by_y  = {1'b0, s1_abs_y} << shift_y;

  logic [24:0]                s2_major_norm;
  logic [24:0]                s2_minor_norm;
  logic [4:0]                 s2_norm_shift;
  logic                       s2_zero;
  logic                       s2_swap;
  logic                       s2_minor_negative;
  logic signed [COORD_W-1:0]  s2_major0;
  logic signed [COORD_W-1:0]  s2_major1;
  logic signed [COORD_W-1:0]  s2_minor0;
  logic [12:0]                s2_reach_major;

  always_ff @(posedge stage_clk[2]) begin
    s2_major_norm     <= swap ? y_by_y : x_by_x;
    s2_minor_norm     <= swap ? x_by_y : y_by_x;
    s2_norm_shift     <= swap ? shift_y : shift_x;
    s2_zero           <= (s1_abs_x == '0) && (s1_abs_y == '0);
    s2_swap           <= swap;
    s2_minor_negative <= (swap ? s1_x_negative : s1_y_negative) ^ exchange;
    s2_major0         <= swap ? (exchange ? s1_y1 : s1_y0) : (exchange ? s1_x1 : s1_x0);
    s2_major1         <= swap ? (exchange ? s1_y0 : s1_y1) : (exchange ? s1_x0 : s1_x1);
    s2_minor0         <= swap ? (exchange ? s1_x1 : s1_x0) : (exchange ? s1_y1 : s1_y0);
    s2_reach_major    <= s1_reach_major;
  end

  logic [24:0]  s8_minor_norm;
  logic [24:0]  s9_minor_norm;
  logic [24:0]  s9_major_norm;
  logic [4:0]   s11_norm_shift;
  logic         s11_zero;
  logic         s17_swap;

  rast_setup_delay #(.WIDTH(25), .STAGES(7)) u_major_norm_delay (
    .stage_clk (stage_clk[9:3]),
    .d         (s2_major_norm),
    .q         (s9_major_norm)
  );

  rast_setup_delay #(.WIDTH(25), .STAGES(6)) u_minor_norm_delay (
    .stage_clk (stage_clk[8:3]),
    .d         (s2_minor_norm),
    .q         (s8_minor_norm)
  );

  rast_setup_delay #(.WIDTH(25), .STAGES(1)) u_minor_norm_late_delay (
    .stage_clk (stage_clk[9:9]),
    .d         (s8_minor_norm),
    .q         (s9_minor_norm)
  );

  rast_setup_delay #(.WIDTH(5), .STAGES(9)) u_norm_shift_delay (
    .stage_clk (stage_clk[11:3]),
    .d         (s2_norm_shift),
    .q         (s11_norm_shift)
  );

  rast_setup_delay #(.WIDTH(1), .STAGES(9)) u_zero_delay (
    .stage_clk (stage_clk[11:3]),
    .d         (s2_zero),
    .q         (s11_zero)
  );

  rast_setup_delay #(.WIDTH(1), .STAGES(15)) u_swap_delay (
    .stage_clk (stage_clk[17:3]),
    .d         (s2_swap),
    .q         (s17_swap)
  );

  // ==========================================================================
  // Stage 3: square trees and walk range
  // ==========================================================================

  logic [49:0] major_square;
  logic [49:0] minor_square;

  rast_booth_mul #(
    .A_W       (25),
    .B_W       (25),
    .A_SIGNED  (0),
    .B_SIGNED  (0),
    .PIPELINED (1)
  ) u_major_square_mul (
    .clk     (stage_clk[3]),
    .a       (s2_major_norm),
    .b       (s2_major_norm),
    .product (major_square)
  );

  rast_booth_mul #(
    .A_W       (25),
    .B_W       (25),
    .A_SIGNED  (0),
    .B_SIGNED  (0),
    .PIPELINED (1)
  ) u_minor_square_mul (
    .clk     (stage_clk[3]),
    .a       (s2_minor_norm),
    .b       (s2_minor_norm),
    .product (minor_square)
  );

  logic signed [COORD_W:0] range_low;
  logic signed [COORD_W:0] range_high;
  logic [8:0]              minor_low;

  assign range_low  = {s2_major0[COORD_W-1], s2_major0} - {12'd0, s2_reach_major};
  assign range_high = {s2_major1[COORD_W-1], s2_major1} + {12'd0, s2_reach_major};
  assign minor_low  = s2_minor0[8:0];

  // When m0 is not row aligned, the start row is rounded up instead of
  // taken from the estimate, so it lies at most one row above it. The low
  // bits of across = 512 row - m0 are then fixed per line and across needs
  // no adder after the slope product. The corrections end on the same record.
  logic signed [15:0]         s3_col_lo;
  logic signed [15:0]         s3_col_hi;
  logic signed [COORD_W-1:0]  s3_major0;
  logic signed [15:0]         s3_row_base;
  logic [8:0]                 s3_across_low;

  always_ff @(posedge stage_clk[3]) begin
    s3_col_lo     <= range_low[COORD_W:9];
    s3_col_hi     <= range_high[COORD_W:9];
    s3_major0     <= s2_major0;
    s3_row_base   <= 16'($signed(s2_minor0[COORD_W-1:9])) + 16'(minor_low != '0);
    s3_across_low <= 9'd0 - minor_low;
  end

  logic                s4_minor_negative;
  logic                s11_minor_negative;
  logic signed [15:0]  s12_row_base;
  logic [8:0]          s12_across_low;

  rast_setup_delay #(.WIDTH(1), .STAGES(2)) u_minor_negative_delay (
    .stage_clk (stage_clk[4:3]),
    .d         (s2_minor_negative),
    .q         (s4_minor_negative)
  );

  rast_setup_delay #(.WIDTH(1), .STAGES(7)) u_minor_negative_late_delay (
    .stage_clk (stage_clk[11:5]),
    .d         (s4_minor_negative),
    .q         (s11_minor_negative)
  );

  rast_setup_delay #(.WIDTH(25), .STAGES(9)) u_across_delay (
    .stage_clk (stage_clk[12:4]),
    .d         ({s3_row_base, s3_across_low}),
    .q         ({s12_row_base, s12_across_low})
  );

  // ==========================================================================
  // Stage 4: squares and walk range clamp
  // ==========================================================================

  logic [14:0]         col_first;
  logic signed [15:0]  col_last;

  assign col_first = s3_col_lo[15] ? 15'd0 : s3_col_lo[14:0];
  assign col_last  = (s3_col_hi > 16'sd4095) ? 16'sd4095 : s3_col_hi;

  logic [49:0]                s4_major_square;
  logic [49:0]                s4_minor_square;
  logic [14:0]                s4_col_first;
  logic [STAMP_COORD_W-1:0]   s4_col_last;
  logic                       s4_empty;
  logic signed [COORD_W-1:0]  s4_major0;

  always_ff @(posedge stage_clk[4]) begin
    s4_major_square <= major_square;
    s4_minor_square <= minor_square;
    s4_col_first    <= col_first;
    s4_col_last     <= col_last[STAMP_COORD_W-1:0];
    s4_empty        <= $signed({1'b0, col_first}) > col_last;
    s4_major0       <= s3_major0;
  end

  logic [STAMP_COORD_W-1:0]  s17_col_first;
  logic [STAMP_COORD_W-1:0]  s17_col_last;
  logic                      s17_empty;

  rast_setup_delay #(.WIDTH(2 * STAMP_COORD_W + 1), .STAGES(13)) u_walk_range_delay (
    .stage_clk (stage_clk[17:5]),
    .d         ({s4_col_first[STAMP_COORD_W-1:0], s4_col_last, s4_empty}),
    .q         ({s17_col_first, s17_col_last, s17_empty})
  );

  // ==========================================================================
  // Stage 5: squared length, slope seed and along
  // ==========================================================================

  logic [50:0]              length_square;
  logic signed [COORD_W:0]  origin;
  logic signed [COORD_W:0]  along;
  logic signed [COORD_W:0]  along_reverse;

  assign length_square = {1'b0, s4_major_square} + {1'b0, s4_minor_square};
  assign origin        = {1'b0, s4_col_first, 9'd0};
  assign along         = origin - {s4_major0[COORD_W-1], s4_major0};
  assign along_reverse = {s4_major0[COORD_W-1], s4_major0} - origin;

  logic [50:22]             s5_length_square;
  logic signed [COORD_W:0]  s5_along;
  logic signed [COORD_W:0]  s5_along_slope;

  always_ff @(posedge stage_clk[5]) begin
    s5_length_square <= length_square[50:22];
    s5_along         <= along;
    s5_along_slope   <= s4_minor_negative ? along_reverse : along;
  end

  // Mantissa of DM^2 is a fixed slice, because DM is normalized to bit 24
  logic [24:0] s8_slope_y1;

  rast_rsqrt u_slope_rsqrt (
    .seed_clk    (stage_clk[5]),
    .tree_clk    (stage_clk[6]),
    .product_clk (stage_clk[7]),
    .result_clk  (stage_clk[8]),
    .mantissa    (s4_major_square[49:22]),
    .y1          (s8_slope_y1)
  );

  logic signed [COORD_W:0]  s10_along_slope;
  logic signed [COORD_W:0]  s12_along;

  rast_setup_delay #(.WIDTH(COORD_W + 1), .STAGES(5)) u_along_slope_delay (
    .stage_clk (stage_clk[10:6]),
    .d         (s5_along_slope),
    .q         (s10_along_slope)
  );

  rast_setup_delay #(.WIDTH(COORD_W + 1), .STAGES(7)) u_along_delay (
    .stage_clk (stage_clk[12:6]),
    .d         (s5_along),
    .q         (s12_along)
  );

  // ==========================================================================
  // Stage 6: length mantissa and seed
  // ==========================================================================

  // L2 shifted left by 48 - 2q lies below 2^51. Bit 50 set means t = q + 1.
  logic        t_step;
  logic [27:0] mantissa;

  assign t_step   = s5_length_square[50];
  assign mantissa = t_step ? {1'b0, s5_length_square[50:24]} : s5_length_square[49:22];

  logic [24:0] s9_y1;

  rast_rsqrt u_length_rsqrt (
    .seed_clk    (stage_clk[6]),
    .tree_clk    (stage_clk[7]),
    .product_clk (stage_clk[8]),
    .result_clk  (stage_clk[9]),
    .mantissa    (mantissa),
    .y1          (s9_y1)
  );

  logic [27:0]  s9_mantissa;
  logic         s10_t_step;
  logic         s11_t_step;

  rast_setup_delay #(.WIDTH(28), .STAGES(4)) u_mantissa_delay (
    .stage_clk (stage_clk[9:6]),
    .d         (mantissa),
    .q         (s9_mantissa)
  );

  rast_setup_delay #(.WIDTH(1), .STAGES(5)) u_t_step_delay (
    .stage_clk (stage_clk[10:6]),
    .d         (t_step),
    .q         (s10_t_step)
  );

  rast_setup_delay #(.WIDTH(1), .STAGES(1)) u_t_step_late_delay (
    .stage_clk (stage_clk[11:11]),
    .d         (s10_t_step),
    .q         (s11_t_step)
  );

  // ==========================================================================
  // Stage 9: slope tree
  // ==========================================================================

  logic [49:0] slope_product;

  rast_booth_mul #(
    .A_W       (25),
    .B_W       (25),
    .A_SIGNED  (0),
    .B_SIGNED  (0),
    .PIPELINED (1)
  ) u_slope_mul (
    .clk     (stage_clk[9]),
    .a       (s8_minor_norm),
    .b       (s8_slope_y1),
    .product (slope_product)
  );

  // ==========================================================================
  // Stage 10: unit vector and length trees, slope
  // ==========================================================================

  logic [49:0] major_product;
  logic [49:0] minor_product;
  logic [52:0] length_product;

  rast_booth_mul #(
    .A_W       (25),
    .B_W       (25),
    .A_SIGNED  (0),
    .B_SIGNED  (0),
    .PIPELINED (1)
  ) u_major_mul (
    .clk     (stage_clk[10]),
    .a       (s9_major_norm),
    .b       (s9_y1),
    .product (major_product)
  );

  rast_booth_mul #(
    .A_W       (25),
    .B_W       (25),
    .A_SIGNED  (0),
    .B_SIGNED  (0),
    .PIPELINED (1)
  ) u_minor_mul (
    .clk     (stage_clk[10]),
    .a       (s9_minor_norm),
    .b       (s9_y1),
    .product (minor_product)
  );

  rast_booth_mul #(
    .A_W       (28),
    .B_W       (25),
    .A_SIGNED  (0),
    .B_SIGNED  (0),
    .PIPELINED (1)
  ) u_length_mul (
    .clk     (stage_clk[10]),
    .a       (s9_mantissa),
    .b       (s9_y1),
    .product (length_product)
  );

  logic [UNIT_W-1:0] s10_slope;

  always_ff @(posedge stage_clk[10]) begin
    s10_slope <= slope_product[49:22];
  end

  // ==========================================================================
  // Stage 11: unit vector, row tree
  // ==========================================================================

  logic [UNIT_W-1:0] unit_major;
  logic [UNIT_W-1:0] unit_minor_magnitude;

  assign unit_major           = s10_t_step ? {1'b0, major_product[49:23]} : major_product[49:22];
  assign unit_minor_magnitude = s10_t_step ? {1'b0, minor_product[49:23]} : minor_product[49:22];

  logic [52:0] row_product;

  rast_booth_mul #(
    .A_W       (UNIT_W),
    .B_W       (COORD_W + 1),
    .A_SIGNED  (0),
    .B_SIGNED  (1),
    .PIPELINED (1)
  ) u_row_mul (
    .clk     (stage_clk[11]),
    .a       (s10_slope),
    .b       (s10_along_slope),
    .product (row_product)
  );

  logic [UNIT_W-1:0]  s11_unit_major;
  logic [UNIT_W-1:0]  s11_unit_minor_magnitude;
  logic [52:0]        s11_length_product;

  always_ff @(posedge stage_clk[11]) begin
    s11_unit_major           <= unit_major;
    s11_unit_minor_magnitude <= unit_minor_magnitude;
    s11_length_product       <= length_product;
  end

  // ==========================================================================
  // Stage 12: row offset, signed unit vector and length
  // ==========================================================================

  logic [5:0]   length_shift;
  logic [52:0]  length_shifted;

  assign length_shift   = 6'd24 + {1'b0, s11_norm_shift} - {5'd0, s11_t_step};
  assign length_shifted = s11_length_product >> length_shift;

  // Only the rows of the slope offset are kept. Its magnitude stays below
  // 2^24, so bits 51:35 hold them with their sign.
  logic signed [16:0]        s12_offset_rows;
  logic signed [UNIT_W-1:0]  s12_unit_major;
  logic signed [UNIT_W-1:0]  s12_unit_minor;
  logic [LENGTH_W-1:0]       s12_length;

  always_ff @(posedge stage_clk[12]) begin
    s12_offset_rows <= row_product[51:35];
    s12_unit_major  <= s11_zero ? 28'd67108864 : s11_unit_major;
    s12_unit_minor  <= s11_minor_negative ? -s11_unit_minor_magnitude : s11_unit_minor_magnitude;
    s12_length      <= s11_zero ? '0 : length_shifted[LENGTH_W-1:0];
  end

  // ==========================================================================
  // Stage 13: start value trees and band
  // ==========================================================================

  logic signed [25:0] across;

  assign across = {s12_offset_rows, s12_across_low};

  logic [53:0] perp_major_product;
  logic [52:0] perp_minor_product;
  logic [52:0] axial_major_product;
  logic [53:0] axial_minor_product;

  rast_booth_mul #(
    .A_W       (UNIT_W),
    .B_W       (26),
    .A_SIGNED  (1),
    .B_SIGNED  (1),
    .PIPELINED (1)
  ) u_perp_major_mul (
    .clk     (stage_clk[13]),
    .a       (s12_unit_major),
    .b       (across),
    .product (perp_major_product)
  );

  rast_booth_mul #(
    .A_W       (UNIT_W),
    .B_W       (COORD_W + 1),
    .A_SIGNED  (1),
    .B_SIGNED  (1),
    .PIPELINED (1)
  ) u_perp_minor_mul (
    .clk     (stage_clk[13]),
    .a       (s12_unit_minor),
    .b       (s12_along),
    .product (perp_minor_product)
  );

  rast_booth_mul #(
    .A_W       (UNIT_W),
    .B_W       (COORD_W + 1),
    .A_SIGNED  (1),
    .B_SIGNED  (1),
    .PIPELINED (1)
  ) u_axial_major_mul (
    .clk     (stage_clk[13]),
    .a       (s12_unit_major),
    .b       (s12_along),
    .product (axial_major_product)
  );

  rast_booth_mul #(
    .A_W       (UNIT_W),
    .B_W       (26),
    .A_SIGNED  (1),
    .B_SIGNED  (1),
    .PIPELINED (1)
  ) u_axial_minor_mul (
    .clk     (stage_clk[13]),
    .a       (s12_unit_minor),
    .b       (across),
    .product (axial_minor_product)
  );

  logic [12:0]  band_reach;
  logic [18:0]  band_sum;

  assign band_reach = {1'b0, s12_half_width} + 13'd1024;
  assign band_sum   = 19'(band_reach * band_reciprocal(s12_unit_major)) + 19'd24575;

  logic signed [ROW_W-1:0]   s13_row_start;
  logic signed [UNIT_W-1:0]  s13_unit_major;
  logic signed [UNIT_W-1:0]  s13_unit_minor;
  logic signed [30:0]        s13_six_major;
  logic signed [30:0]        s13_six_minor;
  logic [BAND_W-1:0]         s13_band;

  always_ff @(posedge stage_clk[13]) begin
    s13_row_start  <= ROW_W'(s12_row_base) + ROW_W'(s12_offset_rows);
    s13_unit_major <= s12_unit_major;
    s13_unit_minor <= s12_unit_minor;
    s13_six_major  <= (31'(s12_unit_major) <<< 2) + (31'(s12_unit_major) <<< 1);
    s13_six_minor  <= (31'(s12_unit_minor) <<< 2) + (31'(s12_unit_minor) <<< 1);
    s13_band       <= band_sum[17:13];
  end

  logic [LENGTH_W-1:0]       s17_length;
  logic [BAND_W-1:0]         s17_band;
  logic signed [ROW_W-1:0]   s16_row_start;
  logic signed [UNIT_W-1:0]  s15_unit_major;
  logic signed [UNIT_W-1:0]  s15_unit_minor;
  logic signed [30:0]        s15_six_major;
  logic signed [30:0]        s15_six_minor;

  rast_setup_delay #(.WIDTH(LENGTH_W), .STAGES(5)) u_length_delay (
    .stage_clk (stage_clk[17:13]),
    .d         (s12_length),
    .q         (s17_length)
  );

  rast_setup_delay #(.WIDTH(BAND_W), .STAGES(4)) u_band_delay (
    .stage_clk (stage_clk[17:14]),
    .d         (s13_band),
    .q         (s17_band)
  );

  rast_setup_delay #(.WIDTH(ROW_W), .STAGES(3)) u_row_start_delay (
    .stage_clk (stage_clk[16:14]),
    .d         (s13_row_start),
    .q         (s16_row_start)
  );

  rast_setup_delay #(.WIDTH(2 * UNIT_W + 62), .STAGES(2)) u_unit_delay (
    .stage_clk (stage_clk[15:14]),
    .d         ({s13_unit_major, s13_unit_minor, s13_six_major, s13_six_minor}),
    .q         ({s15_unit_major, s15_unit_minor, s15_six_major, s15_six_minor})
  );

  // ==========================================================================
  // Stage 14: start value products
  // ==========================================================================

  // perp needs only its low 44 bits because it stays within 2^35 before the
  // corrections, and axial fits 53 bits.
  logic [43:0] s14_perp_major;
  logic [43:0] s14_perp_minor;
  logic [52:0] s14_axial_major;
  logic [52:0] s14_axial_minor;

  always_ff @(posedge stage_clk[14]) begin
    s14_perp_major  <= perp_major_product[43:0];
    s14_perp_minor  <= perp_minor_product[43:0];
    s14_axial_major <= axial_major_product;
    s14_axial_minor <= axial_minor_product[52:0];
  end

  // ==========================================================================
  // Stage 15: start values, profile read
  // ==========================================================================

  logic [43:0] perp_sum;
  logic [52:0] axial_sum;

  assign perp_sum  = s14_perp_major - s14_perp_minor;
  assign axial_sum = s14_axial_major + s14_axial_minor;

  logic signed [35:0]              s15_perp;
  logic signed [WALK_AXIAL_W-1:0]  s15_axial;

  always_ff @(posedge stage_clk[15]) begin
    s15_perp  <= perp_sum[43:8];
    s15_axial <= axial_sum[52:8];
  end

  assign prof_rd_en   = valid[READ_STAGE] && line_advance && rst_n;
  assign prof_rd_addr = s15_profile;

  // ==========================================================================
  // Stage 16: correction candidates
  // ==========================================================================

  // The three correction steps never change direction. A start above zero
  // only walks down and one at or below -2 unit_major only walks up, so the
  // sign of perp picks the direction and one, two and three steps are added
  // in parallel.
  logic                            walk_down;
  logic [35:0]                     perp_flip;
  logic [WALK_AXIAL_W-1:0]         axial_flip;
  logic signed [35:0]              two_major;
  logic signed [35:0]              four_major;
  logic signed [35:0]              six_major;
  logic signed [WALK_AXIAL_W-1:0]  two_minor;
  logic signed [WALK_AXIAL_W-1:0]  four_minor;
  logic signed [WALK_AXIAL_W-1:0]  six_minor;

  assign walk_down  = !s15_perp[35];
  assign perp_flip  = {36{walk_down}};
  assign axial_flip = {WALK_AXIAL_W{walk_down}};
  assign two_major  = 36'(s15_unit_major) <<< 1;
  assign four_major = 36'(s15_unit_major) <<< 2;
  assign six_major  = 36'(s15_six_major);
  assign two_minor  = WALK_AXIAL_W'(s15_unit_minor) <<< 1;
  assign four_minor = WALK_AXIAL_W'(s15_unit_minor) <<< 2;
  assign six_minor  = WALK_AXIAL_W'(s15_six_minor);

  logic                            s16_walk_down;
  logic signed [35:0]              s16_perp [4];
  logic signed [WALK_AXIAL_W-1:0]  s16_axial [4];
  logic signed [UNIT_W-1:0]        s16_unit_major;
  logic signed [UNIT_W-1:0]        s16_unit_minor;

  always_ff @(posedge stage_clk[16]) begin
    s16_walk_down  <= walk_down;
    s16_perp[0]    <= s15_perp;
    s16_perp[1]    <= s15_perp + (two_major ^ perp_flip) + 36'(walk_down);
    s16_perp[2]    <= s15_perp + (four_major ^ perp_flip) + 36'(walk_down);
    s16_perp[3]    <= s15_perp + (six_major ^ perp_flip) + 36'(walk_down);
    s16_axial[0]   <= s15_axial;
    s16_axial[1]   <= s15_axial + (two_minor ^ axial_flip) + WALK_AXIAL_W'(walk_down);
    s16_axial[2]   <= s15_axial + (four_minor ^ axial_flip) + WALK_AXIAL_W'(walk_down);
    s16_axial[3]   <= s15_axial + (six_minor ^ axial_flip) + WALK_AXIAL_W'(walk_down);
    s16_unit_major <= s15_unit_major;
    s16_unit_minor <= s15_unit_minor;
  end

  // ==========================================================================
  // Stage 17: correction choice, profile capture
  // ==========================================================================

  logic [3:0]  at_most_zero;
  logic [1:0]  steps;

  for (genvar step = 0; step < 4; step++) begin : g_at_most_zero
    assign at_most_zero[step] = s16_perp[step][35] || (s16_perp[step] == '0);
  end

  always_comb begin
    if (s16_walk_down) begin
      if (!at_most_zero[0]) begin
        if (at_most_zero[1]) begin
          steps = 2'd1;
        end else if (at_most_zero[2]) begin
          steps = 2'd2;
        end else begin
          steps = 2'd3;
        end
      end else begin
        steps = 2'd0;
      end
    end else begin
      if (at_most_zero[1]) begin
        if (!at_most_zero[2]) begin
          steps = 2'd1;
        end else if (!at_most_zero[3]) begin
          steps = 2'd2;
        end else begin
          steps = 2'd3;
        end
      end else begin
        steps = 2'd0;
      end
    end
  end

  logic signed [ROW_W-1:0] row_step;

  assign row_step = s16_walk_down ? -ROW_W'(steps) : ROW_W'(steps);

  // Profile hold register. The row is kept here in the clock after its read,
  // so a commit can write the macro while setup waits on prof_rd_block.
  logic                     hold_clk;
  logic [PROFILE_BITS-1:0]  profile_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prof_capture_pending <= 1'b0;
    end else begin
      prof_capture_pending <= prof_rd_en;
    end
  end

  rast_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (prof_capture_pending),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    profile_hold <= prof_rd_data;
  end

  logic signed [ROW_W-1:0]         s17_row_centre;
  logic signed [WALK_PERP_W-1:0]   s17_perp;
  logic signed [WALK_AXIAL_W-1:0]  s17_axial;
  logic signed [UNIT_W-1:0]        s17_unit_major;
  logic signed [UNIT_W-1:0]        s17_unit_minor;
  logic [PROFILE_BITS-1:0]         s17_profile;

  always_ff @(posedge stage_clk[17]) begin
    s17_row_centre <= s16_row_start + row_step;
    s17_perp       <= s16_perp[steps][WALK_PERP_W-1:0];
    s17_axial      <= s16_axial[steps];
    s17_unit_major <= s16_unit_major;
    s17_unit_minor <= s16_unit_minor;
    s17_profile    <= prof_capture_pending ? prof_rd_data : profile_hold;
  end

  // ==========================================================================
  // Line record
  // ==========================================================================

  always_comb begin
    out_line.line_id             = s17_line_id;
    out_line.empty               = s17_empty;
    out_line.swap                = s17_swap;
    out_line.col_first           = s17_col_first;
    out_line.col_last            = s17_col_last;
    out_line.row_centre          = s17_row_centre;
    out_line.perp                = s17_perp;
    out_line.axial               = s17_axial;
    out_line.unit_major          = s17_unit_major;
    out_line.unit_minor          = s17_unit_minor;
    out_line.band                = s17_band;
    out_line.operands.ux         = s17_swap ? s17_unit_minor[UNIT_W-1:12] : s17_unit_major[UNIT_W-1:12];
    out_line.operands.uy         = s17_swap ? s17_unit_major[UNIT_W-1:12] : s17_unit_minor[UNIT_W-1:12];
    out_line.operands.half_width = s17_half_width;
    out_line.operands.length     = s17_length;
    out_line.operands.profile    = s17_profile;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(prof_rd_en && prof_rd_block))
        else $error("profile read issued while blocked");
      assert (!valid[STAGES] || (s17_perp <= 0 && s17_perp > -(WALK_PERP_W'(s17_unit_major) <<< 1)))
        else $error("start perp outside (-2 unit_major, 0] after corrections");
    end
  end

endmodule
