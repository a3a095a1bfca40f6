// ============================================================================
// rast_walker_segment.sv
// Beat plan and column base distances
// ============================================================================

module rast_walker_segment
  import rast_pkg::*;
#(
  parameter int WINDOW = 3,
  parameter int STEP_W = 34
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    stall,
  input  logic                                    scan_en,

  input  logic                                    issue,
  input  logic                                    issue_last,
  input  logic [TILES-1:0]                        issue_mask,
  input  logic                                    issue_first,
  input  logic                                    issue_load_operands,
  input  logic                                    issue_continued,
  input  logic [TILES-1:0][WINDOW-1:0]            issue_slot_select,
  input  logic [WINDOW-1:0]                       issue_partial_select,
  input  logic [2:0]                              issue_start [WINDOW],
  input  logic [STAMP_COORD_W-1:0]                issue_column,
  input  logic signed [WALK_PERP_W-1:0]           issue_perp [WINDOW],
  input  logic signed [WALK_AXIAL_W-1:0]          issue_axial [WINDOW],
  input  logic [STAMP_COORD_W-1:0]                issue_row [WINDOW],
  input  logic signed [UNIT_W-1:0]                issue_unit_major,
  input  logic signed [UNIT_W-1:0]                issue_unit_minor,

  output logic                                    segment_valid,
  output logic                                    segment_last,
  output logic [TILES-1:0]                        segment_mask,
  output logic                                    segment_first,
  output logic                                    segment_load_operands,
  output logic [TILES-1:0][WINDOW-1:0]            segment_slot_select,
  output logic [STAMP_COORD_W-1:0]                segment_column,
  output logic signed [WALK_PERP_W-1:0]           segment_perp [WINDOW],
  output logic signed [WALK_AXIAL_W-1:0]          segment_axial [WINDOW],
  output logic [STAMP_COORD_W-1:0]                segment_row [WINDOW],
  output logic [WALK_PERP_W-1:0]                  segment_perp_step [TILES],
  output logic signed [STEP_W-1:0]                segment_axial_step [TILES]
);

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic control_clk;
  logic plan_clk;
  logic segment_clk;
  logic plan_valid;

  rast_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!stall || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  rast_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (!stall && issue),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  rast_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (!stall && plan_valid),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  // ==========================================================================
  // Plan register
  // ==========================================================================

  logic                            plan_last;
  logic                            plan_first;
  logic [TILES-1:0]                plan_mask;
  logic                            plan_load_operands;
  logic                            plan_continued;
  logic [TILES-1:0][WINDOW-1:0]    plan_slot_select;
  logic [WINDOW-1:0]               plan_partial_select;
  logic [2:0]                      plan_start [WINDOW];
  logic [WINDOW-1:0]               plan_back_four;
  logic [WINDOW-1:0]               plan_back_eight;
  logic [WINDOW-1:0]               plan_low_one;
  logic [WINDOW-1:0]               plan_low_two;
  logic [WINDOW-1:0]               plan_low_ahead;
  logic [STAMP_COORD_W-1:0]        plan_column;
  logic signed [WALK_PERP_W-1:0]   plan_perp [WINDOW];
  logic signed [WALK_AXIAL_W-1:0]  plan_axial [WINDOW];
  logic [STAMP_COORD_W-1:0]        plan_row [WINDOW];
  logic signed [UNIT_W-1:0]        plan_unit_major;
  logic signed [UNIT_W-1:0]        plan_unit_minor;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      plan_valid    <= 1'b0;
      segment_valid <= 1'b0;
    end else begin
      plan_valid    <= issue;
      segment_valid <= plan_valid;
    end
  end

  always_ff @(posedge plan_clk) begin
    plan_last            <= issue_last;
    plan_first           <= issue_first;
    plan_mask            <= issue_mask;
    plan_load_operands   <= issue_load_operands;
    plan_continued       <= issue_continued;
    plan_slot_select     <= issue_slot_select;
    plan_partial_select  <= issue_partial_select;
    plan_column          <= issue_column;
    plan_unit_major      <= issue_unit_major;
    plan_unit_minor      <= issue_unit_minor;
  end

  // Element by element, because Icarus cannot assign an unpacked input port
  // whole. The start slot is recoded into two radix-4 digits ahead of the
  // register, start = 4 * (s2 + s1) + (s0 - 2 * s1), so that the digit
  // selects leave flops. A negative low digit moves the base ahead.
  for (genvar position = 0; position < WINDOW; position++) begin : g_plan_base
    always_ff @(posedge plan_clk) begin
      plan_start[position]      <= issue_start[position];
      plan_back_four[position]  <= issue_start[position][2] ^ issue_start[position][1];
      plan_back_eight[position] <= issue_start[position][2] & issue_start[position][1];
      plan_low_one[position]    <= issue_start[position][0];
      plan_low_two[position]    <= issue_start[position][1] & !issue_start[position][0];
      plan_low_ahead[position]  <= issue_start[position][1];
      plan_perp[position]  <= issue_perp[position];
      plan_axial[position] <= issue_axial[position];
      plan_row[position]   <= issue_row[position];
    end
  end

  // ==========================================================================
  // Row steps
  // ==========================================================================

  // unit_major is never negative, so its step is zero-extended
  logic [UNIT_W-1:0]               step_major;
  logic signed [WALK_AXIAL_W-1:0]  step_minor;

  assign step_major = {plan_unit_major[UNIT_W-2:0], 1'b0};
  assign step_minor = WALK_AXIAL_W'(plan_unit_minor) <<< 1;

  // Distance change from a row to the row that lies a given number of rows
  // further, with at most two shifted terms
  function automatic logic signed [WALK_AXIAL_W-1:0] rows_ahead(
    input int                             rows,
    input logic signed [WALK_AXIAL_W-1:0] step
  );
    case (rows)
      1:       return step;
      2:       return step <<< 1;
      3:       return (step <<< 1) + step;
      4:       return step <<< 2;
      5:       return (step <<< 2) + step;
      6:       return (step <<< 2) + (step <<< 1);
      7:       return (step <<< 3) - step;
      8:       return step <<< 3;
      default: return '0;
    endcase
  endfunction

  // ==========================================================================
  // New column bases
  // ==========================================================================

  // Each column of the beat gets the distances of the row that would sit in
  // slot 0, so that every slot adds a fixed multiple of the row step. Each
  // digit of the start slot picks one shifted copy of the step. The three
  // terms meet in a carry-save row, because chained adds would put two carry
  // chains in series.
  logic signed [WALK_PERP_W-1:0]   new_perp [WINDOW];
  logic signed [WALK_AXIAL_W-1:0]  new_axial [WINDOW];
  logic [STAMP_COORD_W-1:0]        new_row [WINDOW];

  function automatic logic [1:0][WALK_AXIAL_W-1:0] carry_save(
    input logic [WALK_AXIAL_W-1:0] first,
    input logic [WALK_AXIAL_W-1:0] second,
    input logic [WALK_AXIAL_W-1:0] third
  );
    carry_save[0] = first ^ second ^ third;
    carry_save[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  always_comb begin
    for (int position = 0; position < WINDOW; position++) begin
      logic [WALK_PERP_W-1:0]        perp_high;
      logic [WALK_PERP_W-1:0]        perp_low;
      logic [WALK_AXIAL_W-1:0]       axial_high;
      logic [WALK_AXIAL_W-1:0]       axial_low;
      logic [1:0][WALK_AXIAL_W-1:0]  perp_terms;
      logic [1:0][WALK_AXIAL_W-1:0]  axial_terms;
      logic [WALK_PERP_W-1:0]        perp_carry;
      logic [WALK_AXIAL_W-1:0]       axial_carry;

      perp_high = plan_back_eight[position] ? WALK_PERP_W'(step_major) << 3
                : plan_back_four[position]  ? WALK_PERP_W'(step_major) << 2
                : '0;
      perp_low  = plan_low_two[position] ? WALK_PERP_W'(step_major) << 1
                : plan_low_one[position] ? WALK_PERP_W'(step_major)
                : '0;

      axial_high = plan_back_eight[position] ? step_minor <<< 3
                 : plan_back_four[position]  ? step_minor <<< 2
                 : '0;
      axial_low  = plan_low_two[position] ? step_minor <<< 1
                 : plan_low_one[position] ? step_minor
                 : '0;

      // base - high - low, or base - high + low for a negative digit. The
      // one of the high term's negation fills the free carry bit and the
      // low term's goes in as the carry into the add.
      perp_terms  = carry_save(WALK_AXIAL_W'(plan_perp[position]),
                               WALK_AXIAL_W'(~perp_high),
                               WALK_AXIAL_W'(perp_low ^ {WALK_PERP_W{!plan_low_ahead[position]}}));
      axial_terms = carry_save(plan_axial[position],
                               ~axial_high,
                               axial_low ^ {WALK_AXIAL_W{!plan_low_ahead[position]}});

      perp_carry  = {perp_terms[1][WALK_PERP_W-1:1], 1'b1};
      axial_carry = {axial_terms[1][WALK_AXIAL_W-1:1], 1'b1};

      new_perp[position]  = perp_terms[0][WALK_PERP_W-1:0] + perp_carry
                          + WALK_PERP_W'(!plan_low_ahead[position]);
      new_axial[position] = axial_terms[0] + axial_carry
                          + WALK_AXIAL_W'(!plan_low_ahead[position]);
      new_row[position]   = plan_row[position] - STAMP_COORD_W'(plan_start[position]);
    end
  end

  // ==========================================================================
  // Column continuation
  // ==========================================================================

  // A partly used column resumes eight rows further on, from the bases of
  // the beat before, which this register still holds. Both beats belong to
  // the same line, so the plan's row step applies.
  logic [WINDOW-1:0]               segment_partial_select;
  logic signed [WALK_PERP_W-1:0]   partial_perp;
  logic signed [WALK_AXIAL_W-1:0]  partial_axial;
  logic [STAMP_COORD_W-1:0]        partial_row;
  logic signed [WALK_PERP_W-1:0]   continue_perp;
  logic signed [WALK_AXIAL_W-1:0]  continue_axial;
  logic [STAMP_COORD_W-1:0]        continue_row;

  always_comb begin
    partial_perp  = '0;
    partial_axial = '0;
    partial_row   = '0;

    for (int position = 0; position < WINDOW; position++) begin
      if (segment_partial_select[position]) begin
        partial_perp  = partial_perp | segment_perp[position];
        partial_axial = partial_axial | segment_axial[position];
        partial_row   = partial_row | segment_row[position];
      end
    end
  end

  assign continue_perp = partial_perp + WALK_PERP_W'(rows_ahead(TILES, WALK_AXIAL_W'(step_major)));
  assign continue_row  = partial_row + STAMP_COORD_W'(TILES);

  assign continue_axial = partial_axial + rows_ahead(TILES, step_minor);

  // ==========================================================================
  // Segment register
  // ==========================================================================

  always_ff @(posedge segment_clk) begin
    segment_last           <= plan_last;
    segment_first          <= plan_first;
    segment_mask           <= plan_mask;
    segment_load_operands  <= plan_load_operands;
    segment_slot_select    <= plan_slot_select;
    segment_partial_select <= plan_partial_select;
    segment_column         <= plan_column;
  end

  for (genvar position = 0; position < WINDOW; position++) begin : g_segment_base
    always_ff @(posedge segment_clk) begin
      if (position == 0 && plan_continued) begin
        segment_perp[position]  <= continue_perp;
        segment_axial[position] <= continue_axial;
        segment_row[position]   <= continue_row;
      end else begin
        segment_perp[position]  <= new_perp[position];
        segment_axial[position] <= new_axial[position];
        segment_row[position]   <= new_row[position];
      end
    end
  end

  // The slot offsets are formed here, so the broadcast stage needs one add.
  // Seven row steps stay below 2^31 in magnitude, so the axial offsets are
  // kept in STEP_W bits with their sign.
  for (genvar slot = 0; slot < TILES; slot++) begin : g_segment_step
    always_ff @(posedge segment_clk) begin
      segment_perp_step[slot]  <= WALK_PERP_W'(rows_ahead(slot, WALK_AXIAL_W'(step_major)));
      segment_axial_step[slot] <= STEP_W'(rows_ahead(slot, step_minor));
    end
  end

endmodule
