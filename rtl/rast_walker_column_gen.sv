// ============================================================================
// rast_walker_column_gen.sv
// Column walk, band clipping and first-row distances
// ============================================================================

module rast_walker_column_gen
  import rast_pkg::*;
#(
  parameter int LINE_DEPTH   = 4,
  parameter int COLUMN_DEPTH = 4,
  parameter int COUNT_W      = 6
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              stall,
  input  logic                              scan_en,

  input  line_t                             lines [LINE_DEPTH],
  input  logic [$clog2(LINE_DEPTH):0]       line_write_pointer,
  input  logic [1:0]                        pop_count,

  output logic                              push_valid,
  output logic [STAMP_COORD_W-1:0]          push_column,
  output logic [COUNT_W-1:0]                push_count,
  output logic [STAMP_COORD_W-1:0]          push_first_row,
  output logic                              push_last,
  output logic signed [WALK_PERP_W-1:0]     push_perp,
  output logic signed [WALK_AXIAL_W-1:0]    push_axial
);

  localparam int LINE_POINTER_W = $clog2(LINE_DEPTH);
  localparam int CREDIT_W       = $clog2(COLUMN_DEPTH) + 1;
  localparam int STEP_W         = UNIT_W + 1;
  localparam int PAIR_W         = UNIT_W + 2;
  localparam int CLIP_W         = ROW_W + 2;
  localparam int LOOP_W         = UNIT_W + 2;
  localparam int OFFSET_W       = 6;
  localparam int LAST_ROW       = 2 ** STAMP_COORD_W - 1;

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic control_clk;
  logic walk_clk;
  logic clip_clk;
  logic load;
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

  logic [LINE_POINTER_W:0]         line_pointer;
  logic [CREDIT_W-1:0]             credits;
  logic                            walk_valid;
  logic [STAMP_COORD_W-1:0]        walk_column;
  logic [STAMP_COORD_W-1:0]        walk_column_last;
  logic                            walk_last;
  logic                            walk_empty;
  logic [BAND_W-1:0]               walk_band;
  logic signed [ROW_W-1:0]         walk_row;
  logic signed [LOOP_W-1:0]        walk_perp;
  logic signed [WALK_AXIAL_W-1:0]  walk_axial_base;
  logic signed [PAIR_W-1:0]        walk_axial_step;
  logic [STEP_W-2:0]               step_major;
  logic signed [STEP_W-1:0]        step_minor;
  logic signed [PAIR_W-1:0]        step_sum;
  logic signed [PAIR_W-1:0]        step_difference;

  line_t                           next_line;
  logic [STEP_W-2:0]               next_step_major;
  logic signed [STEP_W-1:0]        next_step_minor;
  logic                            line_available;
  logic signed [LOOP_W-1:0]        perp_same_row;
  logic signed [LOOP_W-1:0]        perp_row_below;
  logic signed [LOOP_W-1:0]        perp_row_above;
  logic signed [WALK_AXIAL_W-1:0]  walk_axial;
  logic                            move_below;
  logic                            move_above;

  assign next_line       = lines[line_pointer[LINE_POINTER_W-1:0]];
  assign next_step_major = {next_line.unit_major[UNIT_W-2:0], 1'b0};
  assign next_step_minor = {next_line.unit_minor, 1'b0};
  assign line_available  = line_pointer != line_write_pointer;
  assign emit            = walk_valid && credits != '0;
  assign advance         = emit && !walk_last;
  assign load            = line_available && (!walk_valid || (emit && walk_last));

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
      line_pointer <= '0;
      walk_valid   <= 1'b0;
      credits      <= CREDIT_W'(COLUMN_DEPTH);
    end else begin
      if (load) begin
        line_pointer <= line_pointer + 1'b1;
      end

      walk_valid <= load || (walk_valid && !(emit && walk_last));
      credits    <= credits - CREDIT_W'(emit) + CREDIT_W'(pop_count);
    end
  end

  always_ff @(posedge walk_clk) begin
    if (load) begin
      walk_column      <= next_line.col_first;
      walk_column_last <= next_line.col_last;
      walk_last        <= next_line.empty || next_line.col_first == next_line.col_last;
      walk_empty       <= next_line.empty;
      walk_band        <= next_line.band;
      walk_row         <= next_line.row_centre;
      walk_perp        <= LOOP_W'(next_line.perp - 1'b1);
      walk_axial_base  <= next_line.axial;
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
  logic [WALK_AXIAL_W-1:0]         clip_axial_sum;
  logic [WALK_AXIAL_W-1:0]         clip_axial_carry;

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
  // so the column push needs only one carry chain after it.
  assign perp_terms  = booth_terms(column_offset, STEP_W'(step_major));
  assign axial_terms = booth_terms(column_offset, step_minor);

  assign perp_level_1   = carry_save(WALK_AXIAL_W'(walk_perp), perp_terms[0], perp_terms[1]);
  assign perp_level_2   = carry_save(perp_level_1[0], perp_level_1[1], perp_terms[2]);
  assign perp_level_3   = carry_save(perp_level_2[0], perp_level_2[1], perp_terms[3]);

  assign axial_level_1a = carry_save(walk_axial_base, WALK_AXIAL_W'(walk_axial_step), axial_terms[0]);
  assign axial_level_1b = carry_save(axial_terms[1], axial_terms[2], axial_terms[3]);
  assign axial_level_2  = carry_save(axial_level_1a[0], axial_level_1a[1], axial_level_1b[0]);
  assign axial_level_3  = carry_save(axial_level_2[0], axial_level_2[1], axial_level_1b[1]);

  always_ff @(posedge clip_clk) begin
    clip_column      <= walk_column;
    clip_last        <= walk_last;
    clip_count       <= column_count;
    clip_first_row   <= column_empty ? '0 : row_first[STAMP_COORD_W-1:0];
    clip_perp_sum    <= perp_level_3[0][WALK_PERP_W-1:0];
    clip_perp_carry  <= perp_level_3[1][WALK_PERP_W-1:0];
    clip_axial_sum   <= axial_level_3[0];
    clip_axial_carry <= axial_level_3[1];
  end

  // ==========================================================================
  // Column push
  // ==========================================================================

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
  assign push_axial     = clip_axial_sum + clip_axial_carry;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && !stall) begin
      assert (!load || next_line.empty
              || (next_line.perp <= 0 && next_line.perp + 2 * next_line.unit_major > 0))
        else $error("line record perp outside (-2 unit_major, 0]");
      assert (credits <= CREDIT_W'(COLUMN_DEPTH))
        else $error("column credits above queue depth");
      assert (!walk_valid || walk_empty || walk_perp[LOOP_W-1])
        else $error("walk perp above zero");
    end
  end

endmodule
