// ============================================================================
// rast_walker_broadcast.sv
// Per-stamp distances and operand broadcast register
// ============================================================================

module rast_walker_broadcast
  import rast_pkg::*;
#(
  parameter int LINE_DEPTH   = 4,
  parameter int COLUMN_DEPTH = 4
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    stall,
  input  logic                                    scan_en,

  input  line_t                                   lines [LINE_DEPTH],

  input  logic                                    plan_valid,
  input  logic                                    plan_last,
  input  logic [TILES-1:0]                        plan_mask,
  input  logic [$clog2(LINE_DEPTH)-1:0]           plan_line,
  input  logic                                    plan_load_operands,
  input  logic [TILES-1:0][COLUMN_DEPTH-1:0]      plan_slot_entry,
  input  logic [TILES-1:0][2:0]                   plan_slot_step,
  input  logic                                    plan_partial,
  input  logic [COLUMN_DEPTH-1:0]                 plan_partial_entry,
  input  logic [3:0]                              plan_partial_take,

  input  logic [STAMP_COORD_W-1:0]                entry_column [COLUMN_DEPTH],
  input  logic [STAMP_COORD_W-1:0]                entry_first_row [COLUMN_DEPTH],
  input  logic signed [WALK_PERP_W-1:0]           entry_perp [COLUMN_DEPTH],
  input  logic signed [WALK_AXIAL_W-1:0]          entry_axial [COLUMN_DEPTH],

  output logic                                    base_write,
  output logic [COLUMN_DEPTH-1:0]                 base_entry,
  output logic [STAMP_COORD_W-1:0]                base_first_row,
  output logic signed [WALK_PERP_W-1:0]           base_perp,
  output logic signed [WALK_AXIAL_W-1:0]          base_axial,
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

  localparam int PERP_SUM_W = WALK_PERP_W + 1;
  localparam int DROP_W     = UNIT_FRAC - DIST_FRAC;
  localparam int LOW_W      = 31;
  localparam int HIGH_W     = WALK_AXIAL_W - LOW_W;

  // ==========================================================================
  // Line values
  // ==========================================================================

  line_t                           beat_line;
  logic                            swap;
  logic [PERP_SUM_W-1:0]           step_major;
  logic signed [WALK_AXIAL_W-1:0]  step_minor;

  assign beat_line  = lines[plan_line];
  assign swap       = beat_line.swap;

  // unit_major is never negative, so its step is zero-extended and the upper
  // columns of every perp sum reduce to an increment.
  assign step_major = PERP_SUM_W'({beat_line.unit_major[UNIT_W-2:0], 1'b0});
  assign step_minor = WALK_AXIAL_W'(beat_line.unit_minor) <<< 1;

  // ==========================================================================
  // Slot values
  // ==========================================================================

  // Column entries keep perp one unit low. The carry-in of one restores it
  // for the floor, and for a swapped line the inversion of the low value is
  // exactly the floor of the negated distance.
  //
  // The row steps of a beat stay below 2^31, so the axial sum adds them into
  // the low 31 bits and passes only a carry of -1, 0 or +1 to the high bits.
  // Slot k can be at most k rows into its column, which trims its steps.
  logic [TILES-1:0][ST_PERP_W-1:0]  slot_perp;
  logic [TILES-1:0][ST_AXIAL_W-1:0] slot_axial;
  logic [TILES-1:0][ORIGIN_W-1:0]   slot_origin;

  for (genvar slot = 0; slot < TILES; slot++) begin : g_slot
    localparam logic [2:0] STEP_MASK = 3'((1 << $clog2(slot + 1)) - 1);

    logic signed [WALK_PERP_W-1:0]  entry_perp_value;
    logic signed [WALK_AXIAL_W-1:0] entry_axial_value;
    logic [STAMP_COORD_W-1:0]       column;
    logic [STAMP_COORD_W-1:0]       first_row;
    logic [STAMP_COORD_W-1:0]       row;
    logic [2:0]                     step;
    logic signed [PERP_SUM_W-1:0]   perp_sum;
    logic signed [LOW_W+2:0]        axial_low;
    logic [HIGH_W-1:0]              axial_high;

    always_comb begin
      entry_perp_value  = '0;
      entry_axial_value = '0;
      column            = '0;
      first_row         = '0;

      for (int entry = 0; entry < COLUMN_DEPTH; entry++) begin
        if (plan_slot_entry[slot][entry]) begin
          entry_perp_value  = entry_perp_value | entry_perp[entry];
          entry_axial_value = entry_axial_value | entry_axial[entry];
          column            = column | entry_column[entry];
          first_row         = first_row | entry_first_row[entry];
        end
      end
    end

    assign step = plan_slot_step[slot] & STEP_MASK;

    assign perp_sum = PERP_SUM_W'(entry_perp_value)
                    + (step[0] ? step_major : '0)
                    + (step[1] ? step_major << 1 : '0)
                    + (step[2] ? step_major << 2 : '0)
                    + PERP_SUM_W'(!swap);

    assign axial_low = (LOW_W + 3)'(entry_axial_value[LOW_W-1:0])
                     + (step[0] ? (LOW_W + 3)'(step_minor) : '0)
                     + (step[1] ? (LOW_W + 3)'(step_minor <<< 1) : '0)
                     + (step[2] ? (LOW_W + 3)'(step_minor <<< 2) : '0);

    assign axial_high = entry_axial_value[WALK_AXIAL_W-1:LOW_W]
                      + HIGH_W'($signed(axial_low[LOW_W+2:LOW_W]));

    assign row = first_row + STAMP_COORD_W'(step);

    assign slot_perp[slot]  = perp_sum[PERP_SUM_W-1:DROP_W] ^ {ST_PERP_W{swap}};
    assign slot_axial[slot] = {axial_high, axial_low[LOW_W-1:DROP_W]};

    always_comb begin
      if (!plan_mask[slot]) begin
        slot_origin[slot] = '0;
      end else if (swap) begin
        slot_origin[slot] = {column, row};
      end else begin
        slot_origin[slot] = {row, column};
      end
    end
  end

  // ==========================================================================
  // Partial column rewrite
  // ==========================================================================

  logic signed [WALK_PERP_W-1:0]   partial_perp;
  logic signed [WALK_AXIAL_W-1:0]  partial_axial;
  logic [STAMP_COORD_W-1:0]        partial_first_row;
  logic signed [WALK_PERP_W-1:0]   take_perp_first;
  logic signed [WALK_AXIAL_W-1:0]  take_axial_first;
  logic signed [LOW_W+2:0]         partial_axial_low;

  always_comb begin
    partial_perp      = '0;
    partial_axial     = '0;
    partial_first_row = '0;

    for (int entry = 0; entry < COLUMN_DEPTH; entry++) begin
      if (plan_partial_entry[entry]) begin
        partial_perp      = partial_perp | entry_perp[entry];
        partial_axial     = partial_axial | entry_axial[entry];
        partial_first_row = partial_first_row | entry_first_row[entry];
      end
    end
  end

  assign base_write     = plan_valid && plan_partial;
  assign base_entry     = plan_partial_entry;
  assign base_first_row = partial_first_row + STAMP_COORD_W'(plan_partial_take);

  // A take of 8 has no other bit set, so the 8-row and 1-row steps share
  // one term.
  always_comb begin
    if (plan_partial_take[3]) begin
      take_perp_first  = WALK_PERP_W'(step_major << 3);
      take_axial_first = step_minor <<< 3;
    end else if (plan_partial_take[0]) begin
      take_perp_first  = WALK_PERP_W'(step_major);
      take_axial_first = step_minor;
    end else begin
      take_perp_first  = '0;
      take_axial_first = '0;
    end
  end

  assign base_perp = partial_perp
                   + take_perp_first
                   + (plan_partial_take[1] ? WALK_PERP_W'(step_major << 1) : '0)
                   + (plan_partial_take[2] ? WALK_PERP_W'(step_major << 2) : '0);

  assign partial_axial_low = (LOW_W + 3)'(partial_axial[LOW_W-1:0])
                           + (LOW_W + 3)'(take_axial_first)
                           + (plan_partial_take[1] ? (LOW_W + 3)'(step_minor <<< 1) : '0)
                           + (plan_partial_take[2] ? (LOW_W + 3)'(step_minor <<< 2) : '0);

  assign base_axial[LOW_W-1:0]            = partial_axial_low[LOW_W-1:0];
  assign base_axial[WALK_AXIAL_W-1:LOW_W] = partial_axial[WALK_AXIAL_W-1:LOW_W]
                                          + HIGH_W'($signed(partial_axial_low[LOW_W+2:LOW_W]));

  assign release_line = plan_valid && plan_last;

  // ==========================================================================
  // Broadcast register
  // ==========================================================================

  logic control_clk;
  logic beat_clk;
  logic operand_clk;

  rast_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!stall || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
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
    beat_line_id <= beat_line.line_id;
  end

  always_ff @(posedge operand_clk) begin
    op <= beat_line.operands;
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
