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

  // The larger difference has the leading one of |dx| | |dy|, so both axes
  // are normalized while the compare runs and the compare only selects. The
  // major difference's leading one lands at bit 24, so the squares and the
  // reciprocal below need no shift of their own.
  logic        swap;
  logic        exchange;
  logic [4:0]  norm_shift;
  logic [24:0] x_norm;
  logic [24:0] y_norm;

  assign swap     = s1_abs_y > s1_abs_x;
  assign exchange = swap ? s1_y_negative : s1_x_negative;

  assign norm_shift = leading_zeros({1'b0, s1_abs_x | s1_abs_y});
  assign x_norm     = {1'b0, s1_abs_x} << norm_shift;
  assign y_norm     = {1'b0, s1_abs_y} << norm_shift;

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
    s2_major_norm     <= swap ? y_norm : x_norm;
    s2_minor_norm     <= swap ? x_norm : y_norm;
    s2_norm_shift     <= norm_shift;
    s2_zero           <= (s1_abs_x == '0) && (s1_abs_y == '0);
    s2_swap           <= swap;
    s2_minor_negative <= (swap ? s1_x_negative : s1_y_negative) ^ exchange;
    s2_major0         <= swap ? (exchange ? s1_y1 : s1_y0) : (exchange ? s1_x1 : s1_x0);
    s2_major1         <= swap ? (exchange ? s1_y0 : s1_y1) : (exchange ? s1_x0 : s1_x1);
    s2_minor0         <= swap ? (exchange ? s1_x1 : s1_x0) : (exchange ? s1_y1 : s1_y0);
    s2_reach_major    <= s1_reach_major;
  end

  logic [24:0]  s6_minor_norm;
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

  rast_setup_delay #(.WIDTH(25), .STAGES(4)) u_minor_norm_delay (
    .stage_clk (stage_clk[6:3]),
    .d         (s2_minor_norm),
    .q         (s6_minor_norm)
  );

  rast_setup_delay #(.WIDTH(25), .STAGES(3)) u_minor_norm_late_delay (
    .stage_clk (stage_clk[9:7]),
    .d         (s6_minor_norm),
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
  // Stage 3: square tree, reciprocal seed and walk range
  // ==========================================================================

  logic [50:0] length_square;

  rast_setup_squares #(.WIDTH(25)) u_squares (
    .clk (stage_clk[3]),
    .a   (s2_major_norm),
    .b   (s2_minor_norm),
    .sum (length_square)
  );

  logic [17:0] s6_reciprocal;

  rast_setup_reciprocal u_reciprocal (
    .seed_clk    (stage_clk[3]),
    .tree_clk    (stage_clk[4]),
    .product_clk (stage_clk[5]),
    .result_clk  (stage_clk[6]),
    .divisor     (s2_major_norm),
    .reciprocal  (s6_reciprocal)
  );

  logic signed [COORD_W:0] range_low;
  logic signed [COORD_W:0] range_high;
  logic [8:0]              minor_low;

  assign range_low  = {s2_major0[COORD_W-1], s2_major0} - {12'd0, s2_reach_major};
  assign range_high = {s2_major1[COORD_W-1], s2_major1} + {12'd0, s2_reach_major};
  assign minor_low  = s2_minor0[8:0];

  // With row_base = ceil(m0 / 512), across = 512 row - m0 has the low bits
  // (-m0) mod 512 in every row. The row offset then needs one subtraction to
  // give both the estimated row and across.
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
  logic signed [15:0]  s10_row_base;
  logic [8:0]          s10_across_low;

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

  rast_setup_delay #(.WIDTH(25), .STAGES(7)) u_across_delay (
    .stage_clk (stage_clk[10:4]),
    .d         ({s3_row_base, s3_across_low}),
    .q         ({s10_row_base, s10_across_low})
  );

  // ==========================================================================
  // Stage 4: squared length and walk range clamp
  // ==========================================================================

  logic [14:0]         col_first;
  logic signed [15:0]  col_last;

  assign col_first = s3_col_lo[15] ? 15'd0 : s3_col_lo[14:0];
  assign col_last  = (s3_col_hi > 16'sd4095) ? 16'sd4095 : s3_col_hi;

  logic [50:22]               s4_length_square;
  logic [14:0]                s4_col_first;
  logic [STAMP_COORD_W-1:0]   s4_col_last;
  logic                       s4_empty;
  logic signed [COORD_W-1:0]  s4_major0;

  always_ff @(posedge stage_clk[4]) begin
    s4_length_square <= length_square[50:22];
    s4_col_first     <= col_first;
    s4_col_last      <= col_last[STAMP_COORD_W-1:0];
    s4_empty         <= $signed({1'b0, col_first}) > col_last;
    s4_major0        <= s3_major0;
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
  // Stage 5: length mantissa and along
  // ==========================================================================

  // L2 shifted left by 48 - 2q lies below 2^51. Bit 50 set means t = q + 1.
  logic                     t_step;
  logic [27:0]              mantissa;
  logic signed [COORD_W:0]  origin;
  logic signed [COORD_W:0]  along;
  logic signed [COORD_W:0]  along_reverse;

  assign t_step        = s4_length_square[50];
  assign mantissa      = t_step ? {1'b0, s4_length_square[50:24]} : s4_length_square[49:22];
  assign origin        = {1'b0, s4_col_first, 9'd0};
  assign along         = origin - {s4_major0[COORD_W-1], s4_major0};
  assign along_reverse = {s4_major0[COORD_W-1], s4_major0} - origin;

  // The row product takes along with the sign of the slope and without its
  // eight low bits.
  logic [27:0]              s5_mantissa;
  logic                     s5_t_step;
  logic signed [COORD_W:0]  s5_along;
  logic signed [16:0]       s5_along_slope;

  always_ff @(posedge stage_clk[5]) begin
    s5_mantissa    <= mantissa;
    s5_t_step      <= t_step;
    s5_along       <= along;
    s5_along_slope <= s4_minor_negative ? along_reverse[COORD_W:8] : along[COORD_W:8];
  end

  logic signed [16:0]       s8_along_slope;
  logic signed [COORD_W:0]  s11_along;

  rast_setup_delay #(.WIDTH(17), .STAGES(3)) u_along_slope_delay (
    .stage_clk (stage_clk[8:6]),
    .d         (s5_along_slope),
    .q         (s8_along_slope)
  );

  rast_setup_delay #(.WIDTH(COORD_W + 1), .STAGES(6)) u_along_delay (
    .stage_clk (stage_clk[11:6]),
    .d         (s5_along),
    .q         (s11_along)
  );

  // ==========================================================================
  // Stage 6: length seed
  // ==========================================================================

  logic [27:0] s6_mantissa;
  logic [24:0] s9_y1;

  rast_rsqrt u_length_rsqrt (
    .seed_clk      (stage_clk[6]),
    .tree_clk      (stage_clk[7]),
    .product_clk   (stage_clk[8]),
    .result_clk    (stage_clk[9]),
    .mantissa      (s5_mantissa),
    .seed_mantissa (s6_mantissa),
    .y1            (s9_y1)
  );

  logic [27:0]  s9_mantissa;
  logic         s10_t_step;
  logic         s11_t_step;

  rast_setup_delay #(.WIDTH(28), .STAGES(3)) u_mantissa_delay (
    .stage_clk (stage_clk[9:7]),
    .d         (s6_mantissa),
    .q         (s9_mantissa)
  );

  rast_setup_delay #(.WIDTH(1), .STAGES(5)) u_t_step_delay (
    .stage_clk (stage_clk[10:6]),
    .d         (s5_t_step),
    .q         (s10_t_step)
  );

  rast_setup_delay #(.WIDTH(1), .STAGES(1)) u_t_step_late_delay (
    .stage_clk (stage_clk[11:11]),
    .d         (s10_t_step),
    .q         (s11_t_step)
  );

  // ==========================================================================
  // Stage 7: slope tree
  // ==========================================================================

  // Slope |Dm| / DM as u1.18 from the reciprocal and the minor difference
  // without its nine low bits
  logic [33:0] slope_product;

  rast_booth_mul #(
    .A_W       (18),
    .B_W       (16),
    .A_SIGNED  (0),
    .B_SIGNED  (0),
    .PIPELINED (1)
  ) u_slope_mul (
    .clk     (stage_clk[7]),
    .a       (s6_reciprocal),
    .b       (s6_minor_norm[24:9]),
    .product (slope_product)
  );

  logic [18:0] s8_slope;

  always_ff @(posedge stage_clk[8]) begin
    s8_slope <= slope_product[33:15];
  end

  // ==========================================================================
  // Stage 9: row tree
  // ==========================================================================

  logic [35:0] row_product;

  rast_booth_mul #(
    .A_W       (19),
    .B_W       (17),
    .A_SIGNED  (0),
    .B_SIGNED  (1),
    .PIPELINED (1)
  ) u_row_mul (
    .clk     (stage_clk[9]),
    .a       (s8_slope),
    .b       (s8_along_slope),
    .product (row_product)
  );

  // ==========================================================================
  // Stage 10: unit vector and length trees, row offset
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

  // Row offset in units of 2^-8 pixel. Its magnitude stays below 2^24.
  logic signed [24:0] s10_offset;

  always_ff @(posedge stage_clk[10]) begin
    s10_offset <= row_product[34:10];
  end

  // ==========================================================================
  // Stage 11: unit vector, across rows
  // ==========================================================================

  logic [UNIT_W-1:0]   unit_major;
  logic [UNIT_W-1:0]   unit_minor_magnitude;
  logic signed [25:0]  offset_from_base;

  assign unit_major           = s10_t_step ? {1'b0, major_product[49:23]} : major_product[49:22];
  assign unit_minor_magnitude = s10_t_step ? {1'b0, minor_product[49:23]} : minor_product[49:22];
  assign offset_from_base     = 26'(s10_offset) - 26'(s10_across_low);

  // The length shift is at least 23, so the low 23 product bits never reach
  // the length.
  logic [UNIT_W-1:0]   s11_unit_major;
  logic [UNIT_W-1:0]   s11_unit_minor_magnitude;
  logic [52:23]        s11_length_product;
  logic signed [15:0]  s11_across_rows;
  logic signed [15:0]  s11_row_base;
  logic [8:0]          s11_across_low;

  always_ff @(posedge stage_clk[11]) begin
    s11_unit_major           <= unit_major;
    s11_unit_minor_magnitude <= unit_minor_magnitude;
    s11_length_product       <= length_product[52:23];
    s11_across_rows          <= offset_from_base[24:9];
    s11_row_base             <= s10_row_base;
    s11_across_low           <= s10_across_low;
  end

  // ==========================================================================
  // Stage 12: start operands, signed unit vector and length
  // ==========================================================================

  // The start values use three products. With a = across, b = along,
  // c = unit_major and d = unit_minor:
  //   perp  = ac - bd = c (a + b) - b (c + d)
  //   axial = bc + ad = c (a + b) - a (c - d)
  // Both c + d and c - d are at least zero because |d| <= c.
  logic [UNIT_W-1:0]   major_or_one;
  logic [UNIT_W-1:0]   minor_flip;
  logic [UNIT_W-1:0]   minor_keep;
  logic [4:0]          length_shift;
  logic [29:0]         length_shifted;
  logic signed [24:0]  across;

  assign major_or_one   = s11_zero ? 28'd67108864 : s11_unit_major;
  assign minor_flip     = s11_unit_minor_magnitude ^ {UNIT_W{s11_minor_negative}};
  assign minor_keep     = s11_unit_minor_magnitude ^ {UNIT_W{!s11_minor_negative}};
  assign length_shift   = 5'd1 + s11_norm_shift - {4'd0, s11_t_step};
  assign length_shifted = s11_length_product >> length_shift;
  assign across         = {s11_across_rows, s11_across_low};

  logic signed [UNIT_W-1:0]  s12_unit_major;
  logic signed [UNIT_W-1:0]  s12_unit_minor;
  logic [UNIT_W-1:0]         s12_major_plus_minor;
  logic [UNIT_W-1:0]         s12_major_minus_minor;
  logic [LENGTH_W-1:0]       s12_length;
  logic signed [24:0]        s12_across;
  logic signed [COORD_W:0]   s12_along;
  logic signed [25:0]        s12_across_along;
  logic signed [ROW_W-1:0]   s12_row_start;

  always_ff @(posedge stage_clk[12]) begin
    s12_unit_major        <= major_or_one;
    s12_unit_minor        <= minor_flip + UNIT_W'(s11_minor_negative);
    s12_major_plus_minor  <= major_or_one + minor_flip + UNIT_W'(s11_minor_negative);
    s12_major_minus_minor <= major_or_one + minor_keep + UNIT_W'(!s11_minor_negative);
    s12_length            <= s11_zero ? '0 : length_shifted[LENGTH_W-1:0];
    s12_across            <= across;
    s12_along             <= s11_along;
    s12_across_along      <= 26'(across) + 26'(s11_along);
    s12_row_start         <= ROW_W'(s11_row_base) + ROW_W'(s11_across_rows);
  end

  // ==========================================================================
  // Stage 13: start value trees and band
  // ==========================================================================

  logic [52:0] common_product;
  logic [52:0] perp_product;
  logic [52:0] axial_product;

  rast_booth_mul #(
    .A_W       (UNIT_W - 1),
    .B_W       (26),
    .A_SIGNED  (0),
    .B_SIGNED  (1),
    .PIPELINED (1)
  ) u_common_mul (
    .clk     (stage_clk[13]),
    .a       (s12_unit_major[UNIT_W-2:0]),
    .b       (s12_across_along),
    .product (common_product)
  );

  rast_booth_mul #(
    .A_W       (UNIT_W),
    .B_W       (COORD_W + 1),
    .A_SIGNED  (0),
    .B_SIGNED  (1),
    .PIPELINED (1)
  ) u_perp_mul (
    .clk     (stage_clk[13]),
    .a       (s12_major_plus_minor),
    .b       (s12_along),
    .product (perp_product)
  );

  rast_booth_mul #(
    .A_W       (UNIT_W),
    .B_W       (25),
    .A_SIGNED  (0),
    .B_SIGNED  (1),
    .PIPELINED (1)
  ) u_axial_mul (
    .clk     (stage_clk[13]),
    .a       (s12_major_minus_minor),
    .b       (s12_across),
    .product (axial_product)
  );

  logic [12:0]  band_reach;
  logic [18:0]  band_sum;

  assign band_reach = {1'b0, s12_half_width} + 13'd1024;
  assign band_sum   = 19'(band_reach * band_reciprocal(s12_unit_major)) + 19'd24575;

  logic [BAND_W-1:0] s13_band;

  always_ff @(posedge stage_clk[13]) begin
    s13_band <= band_sum[17:13];
  end

  logic [LENGTH_W-1:0]       s17_length;
  logic [BAND_W-1:0]         s17_band;
  logic signed [ROW_W-1:0]   s16_row_start;
  logic signed [UNIT_W-1:0]  s15_unit_major;
  logic signed [UNIT_W-1:0]  s15_unit_minor;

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

  rast_setup_delay #(.WIDTH(ROW_W), .STAGES(4)) u_row_start_delay (
    .stage_clk (stage_clk[16:13]),
    .d         (s12_row_start),
    .q         (s16_row_start)
  );

  rast_setup_delay #(.WIDTH(2 * UNIT_W), .STAGES(3)) u_unit_delay (
    .stage_clk (stage_clk[15:13]),
    .d         ({s12_unit_major, s12_unit_minor}),
    .q         ({s15_unit_major, s15_unit_minor})
  );

  // ==========================================================================
  // Stage 14: start value products
  // ==========================================================================

  // perp needs only its low 39 bits because it stays within 2^30 at the
  // estimated row, and axial fits 53 bits.
  logic [52:0] s14_common;
  logic [38:0] s14_perp;
  logic [52:0] s14_axial;

  always_ff @(posedge stage_clk[14]) begin
    s14_common <= common_product;
    s14_perp   <= perp_product[38:0];
    s14_axial  <= axial_product;
  end

  // ==========================================================================
  // Stage 15: start values, profile read
  // ==========================================================================

  logic [38:0] perp_sum;
  logic [52:0] axial_sum;

  assign perp_sum  = s14_common[38:0] - s14_perp;
  assign axial_sum = s14_common - s14_axial;

  logic signed [30:0]              s15_perp;
  logic signed [WALK_AXIAL_W-1:0]  s15_axial;

  always_ff @(posedge stage_clk[15]) begin
    s15_perp  <= perp_sum[38:8];
    s15_axial <= axial_sum[52:8];
  end

  assign prof_rd_en   = valid[READ_STAGE] && line_advance && rst_n;
  assign prof_rd_addr = s15_profile;

  // ==========================================================================
  // Stage 16: correction steps
  // ==========================================================================

  // The estimated row lies within two rows of the record's row, so four
  // tests of perp + 2 k unit_major <= 0, k = -1 to 2, choose the step. Each
  // test is the sign of perp + 2 k unit_major - 1, with the -1 folded into a
  // carry-save row for k > 0.
  logic signed [31:0]  perp_wide;
  logic signed [31:0]  two_major;
  logic signed [31:0]  four_major;
  logic [31:0]         below_sum;
  logic [31:0]         above_sum;
  logic [31:0]         second_above_sum;
  logic [3:0]          at_most_zero;

  assign perp_wide        = 32'(s15_perp);
  assign two_major        = 32'(s15_unit_major) <<< 1;
  assign four_major       = 32'(s15_unit_major) <<< 2;
  assign below_sum        = perp_wide + ~two_major;
  assign above_sum        = ~(perp_wide ^ two_major) + ((perp_wide | two_major) << 1);
  assign second_above_sum = ~(perp_wide ^ four_major) + ((perp_wide | four_major) << 1);
  assign at_most_zero[0]  = below_sum[31];
  assign at_most_zero[1]  = s15_perp[30] || (s15_perp == '0);
  assign at_most_zero[2]  = above_sum[31];
  assign at_most_zero[3]  = second_above_sum[31];

  logic                            s16_step_up;
  logic                            s16_step_down;
  logic                            s16_step_double;
  logic signed [30:0]              s16_perp;
  logic signed [WALK_AXIAL_W-1:0]  s16_axial;
  logic signed [UNIT_W-1:0]        s16_unit_major;
  logic signed [UNIT_W-1:0]        s16_unit_minor;

  always_ff @(posedge stage_clk[16]) begin
    s16_step_up     <= at_most_zero[2];
    s16_step_down   <= !at_most_zero[1];
    s16_step_double <= at_most_zero[3] || !at_most_zero[0];
    s16_perp        <= s15_perp;
    s16_axial       <= s15_axial;
    s16_unit_major  <= s15_unit_major;
    s16_unit_minor  <= s15_unit_minor;
  end

  // ==========================================================================
  // Stage 17: corrected start, profile capture
  // ==========================================================================

  logic                            step;
  logic signed [30:0]              perp_multiple;
  logic signed [WALK_AXIAL_W-1:0]  axial_multiple;
  logic signed [30:0]              perp_step;
  logic signed [WALK_AXIAL_W-1:0]  axial_step;
  logic signed [2:0]               row_step;

  assign step           = s16_step_up || s16_step_down;
  assign perp_multiple  = s16_step_double ? 31'(s16_unit_major) <<< 2 : 31'(s16_unit_major) <<< 1;
  assign axial_multiple = s16_step_double ? WALK_AXIAL_W'(s16_unit_minor) <<< 2 : WALK_AXIAL_W'(s16_unit_minor) <<< 1;
  assign perp_step      = step ? perp_multiple ^ {31{s16_step_down}} : '0;
  assign axial_step     = step ? axial_multiple ^ {WALK_AXIAL_W{s16_step_down}} : '0;
  assign row_step       = step ? {s16_step_down, s16_step_double ^ s16_step_down, !s16_step_double} : '0;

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

  logic signed [30:0]              perp_corrected;
  logic signed [ROW_W-1:0]         s17_row_centre;
  logic signed [WALK_PERP_W-1:0]   s17_perp;
  logic signed [WALK_AXIAL_W-1:0]  s17_axial;
  logic signed [UNIT_W-1:0]        s17_unit_major;
  logic signed [UNIT_W-1:0]        s17_unit_minor;
  logic [PROFILE_BITS-1:0]         s17_profile;

  assign perp_corrected = s16_perp + perp_step + 31'(s16_step_down);

  always_ff @(posedge stage_clk[17]) begin
    s17_row_centre <= s16_row_start + ROW_W'(row_step);
    s17_perp       <= WALK_PERP_W'(perp_corrected);
    s17_axial      <= s16_axial + axial_step + WALK_AXIAL_W'(s16_step_down);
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

  // The checks judge no state before the first reset
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(prof_rd_en && prof_rd_block))
        else $error("profile read issued while blocked");
      assert (!valid[STAGES] || (s17_perp <= 0 && s17_perp > -(WALK_PERP_W'(s17_unit_major) <<< 1)))
        else $error("start perp outside (-2 unit_major, 0] after the correction");
    end
  end

endmodule
