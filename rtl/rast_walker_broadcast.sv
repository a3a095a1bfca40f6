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

  localparam int DROP_W      = UNIT_FRAC - DIST_FRAC;
  localparam int LOW_W       = 31;
  localparam int HIGH_W      = WALK_AXIAL_W - LOW_W;
  localparam int STEP_W      = LOW_W + 3;
  localparam int STEP_HIGH_W = STEP_W - DROP_W;
  localparam int PERP_HIGH_W = WALK_PERP_W - DROP_W;

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic control_clk;
  logic plan_clk;
  logic slot_clk;
  logic beat_clk;
  logic operand_clk;
  logic plan_valid;
  logic plan_load_operands;
  logic slot_valid;
  logic slot_load_operands;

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

  rast_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (!stall && plan_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  rast_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (!stall && slot_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // The operands change only with a line's first stamp, so the tiles can
  // sample them on every clock.
  rast_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (!stall && slot_valid && slot_load_operands),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // ==========================================================================
  // Plan register
  // ==========================================================================

  logic                            plan_last;
  logic                            plan_first;
  logic [TILES-1:0]                plan_mask;
  logic [TILES-1:0][WINDOW-1:0]    plan_slot_select;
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
    plan_slot_select     <= issue_slot_select;
    plan_partial_select  <= issue_partial_select;
    plan_column          <= issue_column;
    plan_unit_major      <= issue_unit_major;
    plan_unit_minor      <= issue_unit_minor;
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

  logic signed [WALK_AXIAL_W-1:0]  step_major;
  logic signed [WALK_AXIAL_W-1:0]  step_minor;
  logic [STAMP_COORD_W-1:0]        column [WINDOW];

  // unit_major is never negative, so its step is zero-extended
  assign step_major = WALK_AXIAL_W'({plan_unit_major[UNIT_W-2:0], 1'b0});
  assign step_minor = WALK_AXIAL_W'(plan_unit_minor) <<< 1;

  // The columns of a beat are consecutive
  always_comb begin
    for (int position = 0; position < WINDOW; position++) begin
      column[position] = plan_column + STAMP_COORD_W'(position);
    end
  end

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
  // Slot register
  // ==========================================================================

  // Slot k lies k rows beyond the base of its column. The low 16 bits of a
  // sum are dropped in the stamp distances, so this stage selects the bases
  // and keeps only the carry out of those bits. The broadcast stage then adds
  // the remaining high bits. The row steps of a beat stay below 2^31 in
  // magnitude, so their high bits are a sign-extended 18-bit field.
  logic                                 slot_last;
  logic                                 slot_first;
  logic [TILES-1:0]                     slot_mask;
  logic [TILES-1:0]                     slot_perp_carry;
  logic [TILES-1:0]                     slot_axial_carry;
  logic [TILES-1:0][PERP_HIGH_W-1:0]    slot_perp_base;
  logic [TILES-1:0][ST_AXIAL_W-1:0]     slot_axial_base;
  logic [TILES-1:0][STEP_HIGH_W-1:0]    slot_perp_step;
  logic [TILES-1:0][STEP_HIGH_W-1:0]    slot_axial_step;
  logic [TILES-1:0][STAMP_COORD_W-1:0]  slot_row;
  logic [TILES-1:0][STAMP_COORD_W-1:0]  slot_column;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= plan_valid;
    end
  end

  always_ff @(posedge slot_clk) begin
    slot_last          <= plan_last;
    slot_first         <= plan_first;
    slot_load_operands <= plan_load_operands;
    slot_mask          <= plan_mask;
  end

  for (genvar slot = 0; slot < TILES; slot++) begin : g_slot
    logic signed [WALK_PERP_W-1:0]  base_perp;
    logic signed [WALK_AXIAL_W-1:0] base_axial;
    logic [STAMP_COORD_W-1:0]       base_row;
    logic [STAMP_COORD_W-1:0]       base_column;
    logic signed [STEP_W-1:0]       perp_step;
    logic signed [STEP_W-1:0]       axial_step;
    logic [DROP_W:0]                perp_low;
    logic [DROP_W:0]                axial_low;

    always_comb begin
      base_perp   = '0;
      base_axial  = '0;
      base_row    = '0;
      base_column = '0;

      for (int position = 0; position < WINDOW; position++) begin
        if (plan_slot_select[slot][position]) begin
          base_perp   = base_perp | plan_perp[position];
          base_axial  = base_axial | plan_axial[position];
          base_row    = base_row | plan_row[position];
          base_column = base_column | column[position];
        end
      end
    end

    assign perp_step  = STEP_W'(rows_ahead(slot, step_major));
    assign axial_step = STEP_W'(rows_ahead(slot, step_minor));
    assign perp_low   = (DROP_W + 1)'(base_perp[DROP_W-1:0]) + (DROP_W + 1)'(perp_step[DROP_W-1:0]);
    assign axial_low  = (DROP_W + 1)'(base_axial[DROP_W-1:0]) + (DROP_W + 1)'(axial_step[DROP_W-1:0]);

    always_ff @(posedge slot_clk) begin
      slot_perp_carry[slot]  <= perp_low[DROP_W];
      slot_axial_carry[slot] <= axial_low[DROP_W];
      slot_perp_base[slot]   <= base_perp[WALK_PERP_W-1:DROP_W];
      slot_axial_base[slot]  <= base_axial[WALK_AXIAL_W-1:DROP_W];
      slot_perp_step[slot]   <= perp_step[STEP_W-1:DROP_W];
      slot_axial_step[slot]  <= axial_step[STEP_W-1:DROP_W];
      slot_row[slot]         <= base_row + STAMP_COORD_W'(slot);
      slot_column[slot]      <= base_column;
    end
  end

  // ==========================================================================
  // Slot values
  // ==========================================================================

  // The perp bases of a swapped line stay one unit low, so inverting the
  // floor gives exactly the floor of the negated distance.
  logic                             swap;
  logic [TILES-1:0][ST_PERP_W-1:0]  stamp_perp;
  logic [TILES-1:0][ST_AXIAL_W-1:0] stamp_axial;
  logic [TILES-1:0][ORIGIN_W-1:0]   stamp_origin;

  assign swap = head_swap;

  // The carry enters below the lowest bit of both operands, so that each
  // sum is a single adder with a carry in
  for (genvar slot = 0; slot < TILES; slot++) begin : g_stamp
    logic [PERP_HIGH_W:0]  perp_sum;
    logic [ST_AXIAL_W:0]   axial_sum;

    assign perp_sum  = {slot_perp_base[slot], slot_perp_carry[slot]}
                     + {PERP_HIGH_W'($signed(slot_perp_step[slot])), slot_perp_carry[slot]};
    assign axial_sum = {slot_axial_base[slot], slot_axial_carry[slot]}
                     + {ST_AXIAL_W'($signed(slot_axial_step[slot])), slot_axial_carry[slot]};

    assign stamp_perp[slot]  = ST_PERP_W'($signed(perp_sum[PERP_HIGH_W:1])) ^ {ST_PERP_W{swap}};
    assign stamp_axial[slot] = axial_sum[ST_AXIAL_W:1];

    always_comb begin
      if (!slot_mask[slot]) begin
        stamp_origin[slot] = '0;
      end else if (swap) begin
        stamp_origin[slot] = {slot_column[slot], slot_row[slot]};
      end else begin
        stamp_origin[slot] = {slot_row[slot], slot_column[slot]};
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

  assign continue_perp = partial_perp + WALK_PERP_W'(rows_ahead(TILES, step_major));
  assign continue_row  = partial_row + STAMP_COORD_W'(TILES);

  assign continue_axial_low = (LOW_W + 3)'(partial_axial[LOW_W-1:0])
                            + (LOW_W + 3)'(rows_ahead(TILES, step_minor));
  assign continue_axial     = {partial_axial[WALK_AXIAL_W-1:LOW_W]
                               + HIGH_W'($signed(continue_axial_low[LOW_W+2:LOW_W])),
                               continue_axial_low[LOW_W-1:0]};

  // The line queue head follows the slot stage, which reads it
  assign operands_taken = slot_valid && slot_first;
  assign release_line   = slot_valid && slot_last;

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
      beat_valid <= slot_valid;
      beat_last  <= slot_valid && slot_last;
      beat_mask  <= slot_valid ? slot_mask : '0;
      st_valid   <= slot_valid ? slot_mask : '0;
    end
  end

  always_ff @(posedge beat_clk) begin
    st_perp      <= stamp_perp;
    st_axial     <= stamp_axial;
    beat_origin  <= stamp_origin;
    beat_line_id <= head_line_id;
  end

  always_ff @(posedge operand_clk) begin
    op <= head_operands;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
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
