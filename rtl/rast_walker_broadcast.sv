// ============================================================================
// rast_walker_broadcast.sv
// Per-stamp distances and operand broadcast register
// ============================================================================

module rast_walker_broadcast
  import rast_pkg::*;
#(
  parameter int WINDOW = 3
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
  input  logic [TILES-1:0][WINDOW-1:0]            issue_slot_select,
  input  logic [WINDOW-1:0]                       issue_partial_select,
  input  logic [STAMP_COORD_W-1:0]                issue_column,
  input  logic signed [WALK_PERP_W-1:0]           issue_perp [WINDOW],
  input  logic signed [WALK_AXIAL_W-1:0]          issue_axial [WINDOW],
  input  logic [STAMP_COORD_W-1:0]                issue_row [WINDOW],
  input  logic signed [UNIT_W-1:0]                issue_unit_major,
  input  logic signed [UNIT_W-1:0]                issue_unit_minor,

  input  logic                                    head_swap,
  input  logic [LINE_ID_W-1:0]                    head_line_id,
  input  operands_t                               head_operands,

  output logic signed [WALK_PERP_W-1:0]           continue_perp,
  output logic signed [WALK_AXIAL_W-1:0]          continue_axial,
  output logic [STAMP_COORD_W-1:0]                continue_row,
  output logic                                    operands_taken,
  output logic                                    release_line,

  output operands_t                               op,
  output logic [TILES-1:0]                        st_valid,
  output logic [TILES-1:0][ST_PERP_W-1:0]         st_perp,
  output logic [TILES-1:0][ST_AXIAL_W-1:0]        st_axial,
  output logic                                    beat_valid,
  output logic [TILES*ORIGIN_W-1:0]               beat_origin,
  output logic [TILES-1:0]                        beat_mask,
  output logic [LINE_ID_W-1:0]                    beat_line_id,
  output logic                                    beat_last
);

  localparam int DROP_W = UNIT_FRAC - DIST_FRAC;
  localparam int LOW_W  = 31;
  localparam int HIGH_W = WALK_AXIAL_W - LOW_W;

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic control_clk;
  logic plan_clk;
  logic beat_clk;
  logic operand_clk;
  logic plan_valid;
  logic plan_load_operands;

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

  rast_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (!stall && plan_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // The operands change only with a line's first stamp, so the tiles can
  // sample them on every clock.
  rast_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (!stall && plan_valid && plan_load_operands),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // ==========================================================================
  // Plan register
  // ==========================================================================

  logic                            plan_last;
  logic                            plan_first;
  logic [TILES-1:0]                plan_mask;
  logic [WINDOW-1:0]               plan_partial_select;
  logic [STAMP_COORD_W-1:0]        plan_column;
  logic signed [WALK_PERP_W-1:0]   plan_perp [WINDOW];
  logic signed [WALK_AXIAL_W-1:0]  plan_axial [WINDOW];
  logic [STAMP_COORD_W-1:0]        plan_row [WINDOW];
  logic signed [UNIT_W-1:0]        plan_unit_major;
  logic signed [UNIT_W-1:0]        plan_unit_minor;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
    end else begin
      plan_valid <= issue;
    end
  end

  always_ff @(posedge plan_clk) begin
    plan_last            <= issue_last;
    plan_first           <= issue_first;
    plan_mask            <= issue_mask;
    plan_load_operands   <= issue_load_operands;
    plan_partial_select  <= issue_partial_select;
    plan_column          <= issue_column;
    plan_unit_major      <= issue_unit_major;
    plan_unit_minor      <= issue_unit_minor;
  end

  // The slot selects are held in one copy for each field of a slot's base,
  // so that each copy drives about 35 select gates. One register drove 103,
  // through five buffers, 240 ps ahead of the first gate on the worst path
  // into st_axial at SS (run r35). The copies are kept so that synthesis
  // does not merge them back into one register.
  localparam int SELECT_PERP       = 0;
  localparam int SELECT_AXIAL_LOW  = 1;
  localparam int SELECT_AXIAL_HIGH = 2;
  localparam int SELECT_PLACE      = 3;
  localparam int SELECT_COPIES     = 4;

  logic [TILES-1:0][WINDOW-1:0] plan_select [SELECT_COPIES];

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select
    (* keep *)
    logic [TILES-1:0][WINDOW-1:0] select_q;

    (* keep *)
    always_ff @(posedge plan_clk) begin
      select_q <= issue_slot_select;
    end

    assign plan_select[copy] = select_q;
  end

  // Odd multiples of the row steps, formed as the beat is planned, so that
  // no slot's distance waits for an adder of its row offset (run r30: the
  // offset's own adder ahead of the 34-bit sum on the worst path, from
  // plan_unit_minor into st_axial). The even multiples are shifts.
  logic [WALK_PERP_W-1:0]          issue_step_major;
  logic [LOW_W+2:0]                issue_step_minor;
  logic [WALK_PERP_W-1:0]          plan_major_3;
  logic [WALK_PERP_W-1:0]          plan_major_5;
  logic [WALK_PERP_W-1:0]          plan_major_7;
  logic [LOW_W+2:0]                plan_minor_3;
  logic [LOW_W+2:0]                plan_minor_5;
  logic [LOW_W+2:0]                plan_minor_7;

  assign issue_step_major = WALK_PERP_W'({issue_unit_major[UNIT_W-2:0], 1'b0});
  assign issue_step_minor = (LOW_W + 3)'(WALK_AXIAL_W'(issue_unit_minor) <<< 1);

  always_ff @(posedge plan_clk) begin
    plan_major_3 <= (issue_step_major << 1) + issue_step_major;
    plan_major_5 <= (issue_step_major << 2) + issue_step_major;
    plan_major_7 <= (issue_step_major << 3) - issue_step_major;
    plan_minor_3 <= (issue_step_minor << 1) + issue_step_minor;
    plan_minor_5 <= (issue_step_minor << 2) + issue_step_minor;
    plan_minor_7 <= (issue_step_minor << 3) - issue_step_minor;
  end

  // Element by element, because Icarus cannot assign an unpacked input port whole
  for (genvar position = 0; position < WINDOW; position++) begin : g_plan_base
    always_ff @(posedge plan_clk) begin
      plan_perp[position]  <= issue_perp[position];
      plan_axial[position] <= issue_axial[position];
      plan_row[position]   <= issue_row[position];
    end
  end

  // ==========================================================================
  // Line values
  // ==========================================================================

  logic                            swap;
  logic signed [WALK_AXIAL_W-1:0]  step_major;
  logic signed [WALK_AXIAL_W-1:0]  step_minor;
  logic [STAMP_COORD_W-1:0]        column [WINDOW];

  // unit_major is never negative, so its step is zero-extended
  assign swap       = head_swap;
  assign step_major = WALK_AXIAL_W'({plan_unit_major[UNIT_W-2:0], 1'b0});
  assign step_minor = WALK_AXIAL_W'(plan_unit_minor) <<< 1;

  // The columns of a beat are consecutive
  always_comb begin
    for (int position = 0; position < WINDOW; position++) begin
      column[position] = plan_column + STAMP_COORD_W'(position);
    end
  end

  // Distance change from a row to the row that lies a given number of rows
  // further, from the step and its registered odd multiples. Its width
  // covers both sums, which take it modulo their own.
  localparam int OFFSET_W = (WALK_PERP_W > LOW_W + 3) ? WALK_PERP_W : LOW_W + 3;

  function automatic logic [OFFSET_W-1:0] rows_ahead(
    input int                  rows,
    input logic [OFFSET_W-1:0] step,
    input logic [OFFSET_W-1:0] step_3,
    input logic [OFFSET_W-1:0] step_5,
    input logic [OFFSET_W-1:0] step_7
  );
    case (rows)
      1:       return step;
      2:       return step << 1;
      3:       return step_3;
      4:       return step << 2;
      5:       return step_5;
      6:       return step_3 << 1;
      7:       return step_7;
      8:       return step << 3;
      default: return '0;
    endcase
  endfunction

  function automatic logic [OFFSET_W-1:0] major_ahead(input int rows);
    return rows_ahead(rows, OFFSET_W'(step_major), OFFSET_W'(plan_major_3),
                      OFFSET_W'(plan_major_5), OFFSET_W'(plan_major_7));
  endfunction

  function automatic logic [OFFSET_W-1:0] minor_ahead(input int rows);
    return rows_ahead(rows, OFFSET_W'(step_minor), OFFSET_W'(plan_minor_3),
                      OFFSET_W'(plan_minor_5), OFFSET_W'(plan_minor_7));
  endfunction

  // ==========================================================================
  // Slot values
  // ==========================================================================

  // Slot k lies k rows beyond the base of its column. The row steps of a beat
  // stay below 2^31, so the axial sum adds them into the low 31 bits and
  // passes only a carry of -1, 0 or +1 to the high bits, whose three results
  // are formed beside the low sum. The perp bases of a swapped line stay one
  // unit low, so inverting the floor gives exactly the floor of the negated
  // distance.
  logic [TILES-1:0][ST_PERP_W-1:0]  slot_perp;
  logic [TILES-1:0][ST_AXIAL_W-1:0] slot_axial;
  logic [TILES-1:0][ORIGIN_W-1:0]   slot_origin;

  for (genvar slot = 0; slot < TILES; slot++) begin : g_slot
    logic signed [WALK_PERP_W-1:0]  base_perp;
    logic signed [WALK_AXIAL_W-1:0] base_axial;
    logic [STAMP_COORD_W-1:0]       base_row;
    logic [STAMP_COORD_W-1:0]       slot_column;
    logic [STAMP_COORD_W-1:0]       row;
    logic signed [WALK_PERP_W-1:0]  perp_sum;
    logic signed [LOW_W+2:0]        axial_low;
    logic [HIGH_W-1:0]              high_base;
    logic [HIGH_W-1:0]              high_up;
    logic [HIGH_W-1:0]              high_down;
    logic [HIGH_W-1:0]              axial_high;

    always_comb begin
      base_perp   = '0;
      base_axial  = '0;
      base_row    = '0;
      slot_column = '0;

      for (int position = 0; position < WINDOW; position++) begin
        if (plan_select[SELECT_PERP][slot][position]) begin
          base_perp = base_perp | plan_perp[position];
        end
        if (plan_select[SELECT_AXIAL_LOW][slot][position]) begin
          base_axial[LOW_W-1:0] = base_axial[LOW_W-1:0] | plan_axial[position][LOW_W-1:0];
        end
        if (plan_select[SELECT_AXIAL_HIGH][slot][position]) begin
          base_axial[WALK_AXIAL_W-1:LOW_W] = base_axial[WALK_AXIAL_W-1:LOW_W]
                                           | plan_axial[position][WALK_AXIAL_W-1:LOW_W];
        end
        if (plan_select[SELECT_PLACE][slot][position]) begin
          base_row    = base_row | plan_row[position];
          slot_column = slot_column | column[position];
        end
      end
    end

    assign perp_sum   = base_perp + WALK_PERP_W'(major_ahead(slot));
    assign axial_low  = (LOW_W + 3)'(base_axial[LOW_W-1:0]) + (LOW_W + 3)'(minor_ahead(slot));

    assign high_base = base_axial[WALK_AXIAL_W-1:LOW_W];
    assign high_up   = high_base + 1'b1;
    assign high_down = high_base - 1'b1;

    always_comb begin
      case (axial_low[LOW_W+2:LOW_W])
        3'b001:  axial_high = high_up;
        3'b111:  axial_high = high_down;
        default: axial_high = high_base;
      endcase
    end

    assign row        = base_row + STAMP_COORD_W'(slot);

    assign slot_perp[slot]  = ST_PERP_W'($signed(perp_sum[WALK_PERP_W-1:DROP_W])) ^ {ST_PERP_W{swap}};
    assign slot_axial[slot] = {axial_high, axial_low[LOW_W-1:DROP_W]};

    always_comb begin
      if (!plan_mask[slot]) begin
        slot_origin[slot] = '0;
      end else if (swap) begin
        slot_origin[slot] = {slot_column, row};
      end else begin
        slot_origin[slot] = {row, slot_column};
      end
    end
  end

  // ==========================================================================
  // Column continuation
  // ==========================================================================

  // The next beat resumes a partly used column eight rows further on
  logic signed [WALK_PERP_W-1:0]   partial_perp;
  logic signed [WALK_AXIAL_W-1:0]  partial_axial;
  logic [STAMP_COORD_W-1:0]        partial_row;
  logic signed [LOW_W+2:0]         continue_axial_low;

  always_comb begin
    partial_perp  = '0;
    partial_axial = '0;
    partial_row   = '0;

    for (int position = 0; position < WINDOW; position++) begin
      if (plan_partial_select[position]) begin
        partial_perp  = partial_perp | plan_perp[position];
        partial_axial = partial_axial | plan_axial[position];
        partial_row   = partial_row | plan_row[position];
      end
    end
  end

  assign continue_perp = partial_perp + WALK_PERP_W'(major_ahead(TILES));
  assign continue_row  = partial_row + STAMP_COORD_W'(TILES);

  assign continue_axial_low = (LOW_W + 3)'(partial_axial[LOW_W-1:0])
                            + (LOW_W + 3)'(minor_ahead(TILES));
  assign continue_axial     = {partial_axial[WALK_AXIAL_W-1:LOW_W]
                               + HIGH_W'($signed(continue_axial_low[LOW_W+2:LOW_W])),
                               continue_axial_low[LOW_W-1:0]};

  assign operands_taken = plan_valid && plan_first;
  assign release_line   = plan_valid && plan_last;

  // ==========================================================================
  // Broadcast register
  // ==========================================================================

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
      beat_mask  <= '0;
      st_valid   <= '0;
    end else begin
      beat_valid <= plan_valid;
      beat_last  <= plan_valid && plan_last;
      beat_mask  <= plan_valid ? plan_mask : '0;
      st_valid   <= plan_valid ? plan_mask : '0;
    end
  end

  always_ff @(posedge beat_clk) begin
    st_perp      <= slot_perp;
    st_axial     <= slot_axial;
    beat_origin  <= slot_origin;
    beat_line_id <= head_line_id;
  end

  always_ff @(posedge operand_clk) begin
    op <= head_operands;
  end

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
    if (checks_on && rst_n) begin
      assert ((beat_mask & (beat_mask + 1'b1)) == '0)
        else $error("stamp mask not of the form 2^n-1");
      assert (st_valid == beat_mask)
        else $error("stamp valids differ from the mask");
      assert (beat_valid || beat_mask == '0)
        else $error("stamp mask set without a beat");
      assert (!beat_valid || beat_mask != '0 || beat_last)
        else $error("empty beat issued without the last flag");
    end
  end

endmodule
