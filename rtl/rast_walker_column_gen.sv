// ============================================================================
// rast_walker_column_gen.sv
// Column walk, band clipping and first-row distances
// ============================================================================

module rast_walker_column_gen
  import rast_pkg::*;
#(
  parameter int COLUMN_DEPTH = 4,
  parameter int COUNT_W      = 6
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              stall,
  input  logic                              scan_en,

  output logic                              load,
  input  logic                              load_available,
  input  logic                              load_empty,
  input  logic                              load_swap,
  input  logic [STAMP_COORD_W-1:0]          load_col_first,
  input  logic [STAMP_COORD_W-1:0]          load_col_last,
  input  logic signed [ROW_W-1:0]           load_row_centre,
  input  logic signed [WALK_PERP_W-1:0]     load_perp,
  input  logic signed [WALK_AXIAL_W-1:0]    load_axial,
  input  logic [BAND_W-1:0]                 load_band,
  input  logic signed [UNIT_W-1:0]          load_unit_major,
  input  logic signed [UNIT_W-1:0]          load_unit_minor,
  input  logic [1:0]                        pop_count,

  output logic                              push_valid,
  output logic [STAMP_COORD_W-1:0]          push_column,
  output logic [COUNT_W-1:0]                push_count,
  output logic [STAMP_COORD_W-1:0]          push_first_row,
  output logic                              push_last,
  output logic signed [WALK_PERP_W-1:0]     push_perp,
  output logic signed [WALK_AXIAL_W-1:0]    push_axial
);

  localparam int CREDIT_W       = $clog2(COLUMN_DEPTH) + 1;
  localparam int STEP_W         = UNIT_W + 1;
  localparam int PAIR_W         = UNIT_W + 2;
  localparam int CLIP_W         = ROW_W + 2;
  localparam int LOOP_W         = UNIT_W + 2;
  localparam int OFFSET_W       = 6;
  localparam int LOW_W          = 32;
  localparam int HIGH_W         = WALK_AXIAL_W - LOW_W;
  localparam int LAST_ROW       = 2 ** STAMP_COORD_W - 1;

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic control_clk;
  logic walk_clk;
  logic clip_clk;
  logic advance;
  logic emit;
  logic clip_valid;

  rast_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!stall || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  rast_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (!stall && (load || advance)),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  rast_clock_gate u_clip_gate (
    .clk         (clk),
    .enable      (!stall && emit),
    .test_enable (scan_en),
    .gated_clk   (clip_clk)
  );

  // ==========================================================================
  // Column walk
  // ==========================================================================

  logic [CREDIT_W-1:0]             credits;
  logic                            walk_valid;
  logic [STAMP_COORD_W-1:0]        walk_column;
  logic [STAMP_COORD_W-1:0]        walk_column_last;
  logic                            walk_last;
  logic                            walk_empty;
  logic                            walk_swap;
  logic [BAND_W-1:0]               walk_band;
  logic signed [ROW_W-1:0]         walk_row;
  logic signed [LOOP_W-1:0]        walk_perp;
  logic signed [WALK_AXIAL_W-1:0]  walk_axial_base;
  logic signed [PAIR_W-1:0]        walk_axial_step;
  logic [STEP_W-2:0]               step_major;
  logic signed [STEP_W-1:0]        step_minor;
  logic signed [PAIR_W-1:0]        step_sum;
  logic signed [PAIR_W-1:0]        step_difference;

  logic [STEP_W-2:0]               next_step_major;
  logic signed [STEP_W-1:0]        next_step_minor;
  logic signed [LOOP_W-1:0]        perp_same_row;
  logic signed [LOOP_W-1:0]        perp_row_below;
  logic signed [LOOP_W-1:0]        perp_row_above;
  logic signed [WALK_AXIAL_W-1:0]  walk_axial;
  logic                            move_below;
  logic                            move_above;

  assign next_step_major = {load_unit_major[UNIT_W-2:0], 1'b0};
  assign next_step_minor = {load_unit_minor, 1'b0};
  assign emit            = walk_valid && credits != '0;
  assign advance         = emit && !walk_last;
  assign load            = load_available && (!walk_valid || (emit && walk_last));

  // Next column with all three row choices in parallel. Perp stays within
  // (-2 unit_major, 0] and each candidate within three times that, so the
  // walk carries only 30 of its 34 bits.
  assign perp_same_row   = walk_perp - LOOP_W'(step_minor);
  assign perp_row_below  = walk_perp - step_sum;
  assign perp_row_above  = walk_perp + step_difference;

  // The axial coordinate trails by one add, so the row decision only
  // selects its step and never waits for a 45-bit carry.
  assign walk_axial = walk_axial_base + WALK_AXIAL_W'(walk_axial_step);

  // The walk keeps perp one unit low, so both correction tests are sign
  // tests (perp > 0 and perp + 2 unit_major <= 0) with no zero detect.
  assign move_below = !perp_same_row[LOOP_W-1];
  assign move_above = !move_below && perp_row_above[LOOP_W-1];

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
      credits    <= CREDIT_W'(COLUMN_DEPTH);
    end else begin
      walk_valid <= load || (walk_valid && !(emit && walk_last));
      credits    <= credits - CREDIT_W'(emit) + CREDIT_W'(pop_count);
    end
  end

  always_ff @(posedge walk_clk) begin
    if (load) begin
      walk_column      <= load_col_first;
      walk_column_last <= load_col_last;
      walk_last        <= load_empty || load_col_first == load_col_last;
      walk_empty       <= load_empty;
      walk_swap        <= load_swap;
      walk_band        <= load_band;
      walk_row         <= load_row_centre;
      walk_perp        <= LOOP_W'(load_perp - 1'b1);
      walk_axial_base  <= load_axial;
      walk_axial_step  <= '0;
      step_major       <= next_step_major;
      step_minor       <= next_step_minor;
      step_sum         <= PAIR_W'(next_step_major) + PAIR_W'(next_step_minor);
      step_difference  <= PAIR_W'(next_step_major) - PAIR_W'(next_step_minor);
    end else begin
      walk_column     <= walk_column + 1'b1;
      walk_last       <= walk_column + 1'b1 == walk_column_last;
      walk_axial_base <= walk_axial;

      if (move_below) begin
        walk_row        <= walk_row - 1'b1;
        walk_perp       <= perp_row_below;
        walk_axial_step <= step_difference;
      end else if (move_above) begin
        walk_row        <= walk_row + 1'b1;
        walk_perp       <= perp_row_above;
        walk_axial_step <= step_sum;
      end else begin
        walk_perp       <= perp_same_row;
        walk_axial_step <= PAIR_W'(step_major);
      end
    end
  end

  // ==========================================================================
  // Band clipping
  // ==========================================================================

  logic signed [CLIP_W-1:0]        band;
  logic signed [CLIP_W-1:0]        row_low;
  logic signed [CLIP_W-1:0]        row_high;
  logic signed [CLIP_W-1:0]        row_first;
  logic signed [CLIP_W-1:0]        row_last;
  logic signed [CLIP_W-1:0]        row_span;
  logic                            column_empty;
  logic [COUNT_W-1:0]              column_count;
  logic signed [OFFSET_W-1:0]      column_offset;

  logic [STAMP_COORD_W-1:0]        clip_column;
  logic                            clip_last;
  logic [COUNT_W-1:0]              clip_count;
  logic [STAMP_COORD_W-1:0]        clip_first_row;
  logic [WALK_PERP_W-1:0]          clip_perp_sum;
  logic [WALK_PERP_W-1:0]          clip_perp_carry;
  logic [LOW_W+1:0]                clip_axial_sum;
  logic [LOW_W+1:0]                clip_axial_carry;
  logic [HIGH_W-1:0]               clip_axial_high;

  assign band      = CLIP_W'(walk_band);
  assign row_low   = CLIP_W'(walk_row) - band;
  assign row_high  = CLIP_W'(walk_row) + band;
  assign row_first = row_low < 0 ? '0 : row_low;
  assign row_last  = row_high > CLIP_W'(LAST_ROW) ? CLIP_W'(LAST_ROW) : row_high;
  assign row_span  = row_last - row_first;

  assign column_empty  = walk_empty || row_span < 0;
  assign column_count  = column_empty ? '0 : COUNT_W'(row_span + 1'b1);

  // Row offset of the first row from the centre row, within -17..17
  always_comb begin
    if (column_empty) begin
      column_offset = '0;
    end else if (row_low < 0) begin
      column_offset = OFFSET_W'(-walk_row);
    end else begin
      column_offset = OFFSET_W'(-band);
    end
  end

  // ==========================================================================
  // First-row distances
  // ==========================================================================

  // Radix-4 Booth partial products of the row offset and a doubled unit
  // component, with the negation ones in a fourth term
  function automatic logic [3:0][WALK_AXIAL_W-1:0] booth_terms(
    input logic signed [OFFSET_W-1:0] offset,
    input logic signed [STEP_W-1:0]   step
  );
    logic [OFFSET_W:0]               window;
    logic [2:0]                      digit_bits;
    logic [WALK_AXIAL_W-1:0]         magnitude;
    logic [3:0][WALK_AXIAL_W-1:0]    terms;

    window   = {offset, 1'b0};
    terms[3] = '0;

    for (int digit = 0; digit < OFFSET_W / 2; digit++) begin
      digit_bits = window[2*digit +: 3];

      case (digit_bits)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = WALK_AXIAL_W'(step);
        3'b011, 3'b100:                 magnitude = WALK_AXIAL_W'(step) << 1;
        default:                        magnitude = '0;
      endcase

      if (digit_bits[2] && digit_bits != 3'b111) begin
        terms[digit]        = ~magnitude << (2 * digit);
        terms[3][2 * digit] = 1'b1;
      end else begin
        terms[digit]        = magnitude << (2 * digit);
      end
    end

    return terms;
  endfunction

  function automatic logic [1:0][WALK_AXIAL_W-1:0] carry_save(
    input logic [WALK_AXIAL_W-1:0] first,
    input logic [WALK_AXIAL_W-1:0] second,
    input logic [WALK_AXIAL_W-1:0] third
  );
    carry_save[0] = first ^ second ^ third;
    carry_save[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  logic [3:0][WALK_AXIAL_W-1:0]    perp_terms;
  logic [3:0][WALK_AXIAL_W-1:0]    axial_terms;
  logic [1:0][WALK_AXIAL_W-1:0]    perp_level_1;
  logic [1:0][WALK_AXIAL_W-1:0]    perp_level_2;
  logic [1:0][WALK_AXIAL_W-1:0]    perp_level_3;
  logic [1:0][WALK_AXIAL_W-1:0]    axial_level_1a;
  logic [1:0][WALK_AXIAL_W-1:0]    axial_level_1b;
  logic [1:0][WALK_AXIAL_W-1:0]    axial_level_2;
  logic [1:0][WALK_AXIAL_W-1:0]    axial_level_3;

  // The first-row distance stays in carry-save form into the clip register,
  // so the column push needs only one carry chain after it. The axial step
  // and the row offset term stay below 2^32, so only the low 32 bits of the
  // axial coordinate take part and the high bits get a carry of -1, 0 or +1.
  assign perp_terms  = booth_terms(column_offset, STEP_W'(step_major));
  assign axial_terms = booth_terms(column_offset, step_minor);

  assign perp_level_1   = carry_save(WALK_AXIAL_W'(walk_perp), perp_terms[0], perp_terms[1]);
  assign perp_level_2   = carry_save(perp_level_1[0], perp_level_1[1], perp_terms[2]);
  assign perp_level_3   = carry_save(perp_level_2[0], perp_level_2[1], perp_terms[3]);

  assign axial_level_1a = carry_save(WALK_AXIAL_W'(walk_axial_base[LOW_W-1:0]),
                                     WALK_AXIAL_W'(walk_axial_step), axial_terms[0]);
  assign axial_level_1b = carry_save(axial_terms[1], axial_terms[2], axial_terms[3]);
  assign axial_level_2  = carry_save(axial_level_1a[0], axial_level_1a[1], axial_level_1b[0]);
  assign axial_level_3  = carry_save(axial_level_2[0], axial_level_2[1], axial_level_1b[1]);

  // The walk keeps perp one unit low. The free carry bit restores it for a
  // line that is not swapped, and for a swapped line the inversion of the
  // low value is later exactly the floor of the negated distance.
  always_ff @(posedge clip_clk) begin
    clip_column      <= walk_column;
    clip_last        <= walk_last;
    clip_count       <= column_count;
    clip_first_row   <= column_empty ? '0 : row_first[STAMP_COORD_W-1:0];
    clip_perp_sum    <= perp_level_3[0][WALK_PERP_W-1:0];
    clip_perp_carry  <= {perp_level_3[1][WALK_PERP_W-1:1], !walk_swap};
    clip_axial_sum   <= axial_level_3[0][LOW_W+1:0];
    clip_axial_carry <= axial_level_3[1][LOW_W+1:0];
    clip_axial_high  <= walk_axial_base[WALK_AXIAL_W-1:LOW_W];
  end

  // ==========================================================================
  // Column push
  // ==========================================================================

  logic [LOW_W+1:0] push_axial_low;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      clip_valid <= 1'b0;
    end else begin
      clip_valid <= emit;
    end
  end

  assign push_valid     = clip_valid;
  assign push_column    = clip_column;
  assign push_count     = clip_count;
  assign push_first_row = clip_first_row;
  assign push_last      = clip_last;
  assign push_perp      = clip_perp_sum + clip_perp_carry;
  assign push_axial_low = clip_axial_sum + clip_axial_carry;
  assign push_axial     = {clip_axial_high + HIGH_W'($signed(push_axial_low[LOW_W+1:LOW_W])),
                           push_axial_low[LOW_W-1:0]};

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks judge no state before the first reset
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_on && rst_n && !stall) begin
      assert (!load || load_empty
              || (load_perp <= 0 && load_perp + 2 * load_unit_major > 0))
        else $error("line record perp outside (-2 unit_major, 0]");
      assert (credits <= CREDIT_W'(COLUMN_DEPTH))
        else $error("column credits above queue depth");
      assert (!walk_valid || walk_empty || walk_perp[LOOP_W-1])
        else $error("walk perp above zero");
    end
  end

endmodule
