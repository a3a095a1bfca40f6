// ============================================================================
// rast_walker_broadcast.sv
// Per-stamp distances and operand broadcast register
// ============================================================================

module rast_walker_broadcast
  import rast_pkg::*;
#(
  parameter int WINDOW = 3,
  parameter int STEP_W = 34
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    stall,
  input  logic                                    scan_en,

  input  logic                                    segment_valid,
  input  logic                                    segment_last,
  input  logic [TILES-1:0]                        segment_mask,
  input  logic                                    segment_first,
  input  logic                                    segment_load_operands,
  input  logic [TILES-1:0][WINDOW-1:0]            segment_slot_select,
  input  logic [STAMP_COORD_W-1:0]                segment_column,
  input  logic signed [WALK_PERP_W-1:0]           segment_perp [WINDOW],
  input  logic signed [WALK_AXIAL_W-1:0]          segment_axial [WINDOW],
  input  logic [STAMP_COORD_W-1:0]                segment_row [WINDOW],
  input  logic [WALK_PERP_W-1:0]                  segment_perp_step [TILES],
  input  logic signed [STEP_W-1:0]                segment_axial_step [TILES],

  input  logic                                    head_swap,
  input  logic [LINE_ID_W-1:0]                    head_line_id,
  input  operands_t                               head_operands,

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

  // ==========================================================================
  // Stage clocks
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
    .enable      (!stall && segment_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // The operands change only with a line's first stamp, so the tiles can
  // sample them on every clock.
  rast_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (!stall && segment_valid && segment_load_operands),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // ==========================================================================
  // Slot values
  // ==========================================================================

  // Slot k lies k rows beyond the base of its column. The perp bases of a
  // swapped line stay one unit low, so inverting the floor gives exactly the
  // floor of the negated distance.
  logic                             swap;
  logic [STAMP_COORD_W-1:0]         column [WINDOW];
  logic [TILES-1:0][ST_PERP_W-1:0]  slot_perp;
  logic [TILES-1:0][ST_AXIAL_W-1:0] slot_axial;
  logic [TILES-1:0][ORIGIN_W-1:0]   slot_origin;

  assign swap = head_swap;

  // The columns of a beat are consecutive
  always_comb begin
    for (int position = 0; position < WINDOW; position++) begin
      column[position] = segment_column + STAMP_COORD_W'(position);
    end
  end

  for (genvar slot = 0; slot < TILES; slot++) begin : g_slot
    logic signed [WALK_PERP_W-1:0]  base_perp;
    logic signed [WALK_AXIAL_W-1:0] base_axial;
    logic [STAMP_COORD_W-1:0]       base_row;
    logic [STAMP_COORD_W-1:0]       slot_column;
    logic [STAMP_COORD_W-1:0]       row;
    logic signed [WALK_PERP_W-1:0]  perp_sum;
    logic signed [WALK_AXIAL_W-1:0] axial_sum;

    always_comb begin
      base_perp   = '0;
      base_axial  = '0;
      base_row    = '0;
      slot_column = '0;

      for (int position = 0; position < WINDOW; position++) begin
        if (segment_slot_select[slot][position]) begin
          base_perp   = base_perp | segment_perp[position];
          base_axial  = base_axial | segment_axial[position];
          base_row    = base_row | segment_row[position];
          slot_column = slot_column | column[position];
        end
      end
    end

    assign perp_sum  = base_perp + WALK_PERP_W'(segment_perp_step[slot]);
    assign axial_sum = base_axial + WALK_AXIAL_W'(segment_axial_step[slot]);

    assign row = base_row + STAMP_COORD_W'(slot);

    assign slot_perp[slot]  = ST_PERP_W'($signed(perp_sum[WALK_PERP_W-1:DROP_W])) ^ {ST_PERP_W{swap}};
    assign slot_axial[slot] = axial_sum[WALK_AXIAL_W-1:DROP_W];

    always_comb begin
      if (!segment_mask[slot]) begin
        slot_origin[slot] = '0;
      end else if (swap) begin
        slot_origin[slot] = {slot_column, row};
      end else begin
        slot_origin[slot] = {row, slot_column};
      end
    end
  end

  assign operands_taken = segment_valid && segment_first;
  assign release_line   = segment_valid && segment_last;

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
      beat_valid <= segment_valid;
      beat_last  <= segment_valid && segment_last;
      beat_mask  <= segment_valid ? segment_mask : '0;
      st_valid   <= segment_valid ? segment_mask : '0;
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
