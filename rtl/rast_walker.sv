// ============================================================================
// rast_walker.sv
// Stamp walker with setup queue and broadcast
// ============================================================================

module rast_walker
  import rast_pkg::*;
#(
  parameter int LINE_DEPTH   = 4,
  parameter int COLUMN_DEPTH = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               stall,
  input  logic                               scan_en,

  input  logic                               in_valid,
  output logic                               in_ready,
  input  line_t                              in_line,

  output operands_t                          op,
  output logic [TILES-1:0]                   st_valid,
  output logic [TILES-1:0][ST_PERP_W-1:0]    st_perp,
  output logic [TILES-1:0][ST_AXIAL_W-1:0]   st_axial,

  output logic                               beat_valid,
  output logic [TILES*ORIGIN_W-1:0]          beat_origin,
  output logic [TILES-1:0]                   beat_mask,
  output logic [LINE_ID_W-1:0]               beat_line_id,
  output logic                               beat_last
);

  localparam int LINE_POINTER_W = $clog2(LINE_DEPTH);
  localparam int COUNT_W        = 6;

  // ==========================================================================
  // Setup queue
  // ==========================================================================

  line_t                              lines [LINE_DEPTH];
  logic [LINE_POINTER_W:0]            line_write_pointer;
  logic                               release_line;

  rast_walker_line_queue #(
    .DEPTH (LINE_DEPTH)
  ) u_line_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .stall         (stall),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_line       (in_line),
    .release_line  (release_line),
    .write_pointer (line_write_pointer),
    .lines         (lines)
  );

  // ==========================================================================
  // Column generator
  // ==========================================================================

  logic [1:0]                         pop_count;
  logic                               push_valid;
  logic [STAMP_COORD_W-1:0]           push_column;
  logic [COUNT_W-1:0]                 push_count;
  logic [STAMP_COORD_W-1:0]           push_first_row;
  logic                               push_last;
  logic signed [WALK_PERP_W-1:0]      push_perp;
  logic signed [WALK_AXIAL_W-1:0]     push_axial;

  rast_walker_column_gen #(
    .LINE_DEPTH   (LINE_DEPTH),
    .COLUMN_DEPTH (COLUMN_DEPTH),
    .COUNT_W      (COUNT_W)
  ) u_column_gen (
    .clk                (clk),
    .rst_n              (rst_n),
    .stall              (stall),
    .scan_en            (scan_en),
    .lines              (lines),
    .line_write_pointer (line_write_pointer),
    .pop_count          (pop_count),
    .push_valid         (push_valid),
    .push_column        (push_column),
    .push_count         (push_count),
    .push_first_row     (push_first_row),
    .push_last          (push_last),
    .push_perp          (push_perp),
    .push_axial         (push_axial)
  );

  // ==========================================================================
  // Column queue
  // ==========================================================================

  logic                               count_write;
  logic [COLUMN_DEPTH-1:0]            count_entry;
  logic [COUNT_W-1:0]                 count_value;
  logic                               base_write;
  logic [COLUMN_DEPTH-1:0]            base_entry;
  logic [STAMP_COORD_W-1:0]           base_first_row;
  logic signed [WALK_PERP_W-1:0]      base_perp;
  logic signed [WALK_AXIAL_W-1:0]     base_axial;

  logic [STAMP_COORD_W-1:0]           entry_column [COLUMN_DEPTH];
  logic [COUNT_W-1:0]                 entry_count [COLUMN_DEPTH];
  logic                               entry_last [COLUMN_DEPTH];
  logic [STAMP_COORD_W-1:0]           entry_first_row [COLUMN_DEPTH];
  logic signed [WALK_PERP_W-1:0]      entry_perp [COLUMN_DEPTH];
  logic signed [WALK_AXIAL_W-1:0]     entry_axial [COLUMN_DEPTH];

  rast_walker_column_queue #(
    .DEPTH   (COLUMN_DEPTH),
    .COUNT_W (COUNT_W)
  ) u_column_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .stall           (stall),
    .scan_en         (scan_en),
    .push_valid      (push_valid),
    .push_column     (push_column),
    .push_count      (push_count),
    .push_first_row  (push_first_row),
    .push_last       (push_last),
    .push_perp       (push_perp),
    .push_axial      (push_axial),
    .count_write     (count_write),
    .count_entry     (count_entry),
    .count_value     (count_value),
    .base_write      (base_write),
    .base_entry      (base_entry),
    .base_first_row  (base_first_row),
    .base_perp       (base_perp),
    .base_axial      (base_axial),
    .entry_column    (entry_column),
    .entry_count     (entry_count),
    .entry_last      (entry_last),
    .entry_first_row (entry_first_row),
    .entry_perp      (entry_perp),
    .entry_axial     (entry_axial)
  );

  // ==========================================================================
  // Packer
  // ==========================================================================

  logic                               plan_valid;
  logic                               plan_last;
  logic [TILES-1:0]                   plan_mask;
  logic [LINE_POINTER_W-1:0]          plan_line;
  logic                               plan_load_operands;
  logic [TILES-1:0][COLUMN_DEPTH-1:0] plan_slot_entry;
  logic [TILES-1:0][2:0]              plan_slot_step;
  logic                               plan_partial;
  logic [COLUMN_DEPTH-1:0]            plan_partial_entry;
  logic [3:0]                         plan_partial_take;

  rast_walker_packer #(
    .LINE_DEPTH   (LINE_DEPTH),
    .COLUMN_DEPTH (COLUMN_DEPTH),
    .COUNT_W      (COUNT_W)
  ) u_packer (
    .clk                (clk),
    .rst_n              (rst_n),
    .stall              (stall),
    .scan_en            (scan_en),
    .push_valid         (push_valid),
    .entry_count        (entry_count),
    .entry_last         (entry_last),
    .pop_count          (pop_count),
    .count_write        (count_write),
    .count_entry        (count_entry),
    .count_value        (count_value),
    .plan_valid         (plan_valid),
    .plan_last          (plan_last),
    .plan_mask          (plan_mask),
    .plan_line          (plan_line),
    .plan_load_operands (plan_load_operands),
    .plan_slot_entry    (plan_slot_entry),
    .plan_slot_step     (plan_slot_step),
    .plan_partial       (plan_partial),
    .plan_partial_entry (plan_partial_entry),
    .plan_partial_take  (plan_partial_take)
  );

  // ==========================================================================
  // Stamp values and broadcast
  // ==========================================================================

  rast_walker_broadcast #(
    .LINE_DEPTH   (LINE_DEPTH),
    .COLUMN_DEPTH (COLUMN_DEPTH)
  ) u_broadcast (
    .clk                (clk),
    .rst_n              (rst_n),
    .stall              (stall),
    .scan_en            (scan_en),
    .lines              (lines),
    .plan_valid         (plan_valid),
    .plan_last          (plan_last),
    .plan_mask          (plan_mask),
    .plan_line          (plan_line),
    .plan_load_operands (plan_load_operands),
    .plan_slot_entry    (plan_slot_entry),
    .plan_slot_step     (plan_slot_step),
    .plan_partial       (plan_partial),
    .plan_partial_entry (plan_partial_entry),
    .plan_partial_take  (plan_partial_take),
    .entry_column       (entry_column),
    .entry_first_row    (entry_first_row),
    .entry_perp         (entry_perp),
    .entry_axial        (entry_axial),
    .base_write         (base_write),
    .base_entry         (base_entry),
    .base_first_row     (base_first_row),
    .base_perp          (base_perp),
    .base_axial         (base_axial),
    .release_line       (release_line),
    .op                 (op),
    .st_valid           (st_valid),
    .st_perp            (st_perp),
    .st_axial           (st_axial),
    .beat_valid         (beat_valid),
    .beat_origin        (beat_origin),
    .beat_mask          (beat_mask),
    .beat_line_id       (beat_line_id),
    .beat_last          (beat_last)
  );

endmodule
