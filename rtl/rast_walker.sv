// ============================================================================
// rast_walker.sv
// Stamp walker with setup queue and broadcast
// ============================================================================

module rast_walker
  import rast_pkg::*;
#(
  parameter int LINE_DEPTH    = 6,
  parameter int WALK_DEPTH    = 2,
  parameter int OPERAND_DEPTH = 6,
  parameter int COLUMN_DEPTH  = 5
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

  localparam int COUNT_W = 6;
  localparam int WINDOW  = 3;

  // ==========================================================================
  // Setup queue
  // ==========================================================================

  logic                               load;
  logic                               load_available;
  logic                               load_empty;
  logic                               load_swap;
  logic [STAMP_COORD_W-1:0]           load_col_first;
  logic [STAMP_COORD_W-1:0]           load_col_last;
  logic signed [ROW_W-1:0]            load_row_centre;
  logic signed [WALK_PERP_W-1:0]      load_perp;
  logic signed [WALK_AXIAL_W-1:0]     load_axial;
  logic [BAND_W-1:0]                  load_band;
  logic signed [UNIT_W-1:0]           load_unit_major;
  logic signed [UNIT_W-1:0]           load_unit_minor;

  logic [LINE_DEPTH-1:0]              beat_select;
  logic signed [UNIT_W-1:0]           beat_unit_major;
  logic signed [UNIT_W-1:0]           beat_unit_minor;

  logic                               operands_taken;
  logic                               release_line;
  logic                               head_swap;
  logic [LINE_ID_W-1:0]               head_line_id;
  operands_t                          head_operands;

  rast_walker_line_queue #(
    .DEPTH         (LINE_DEPTH),
    .WALK_DEPTH    (WALK_DEPTH),
    .OPERAND_DEPTH (OPERAND_DEPTH)
  ) u_line_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .stall           (stall),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_line         (in_line),
    .load            (load),
    .load_available  (load_available),
    .load_empty      (load_empty),
    .load_swap       (load_swap),
    .load_col_first  (load_col_first),
    .load_col_last   (load_col_last),
    .load_row_centre (load_row_centre),
    .load_perp       (load_perp),
    .load_axial      (load_axial),
    .load_band       (load_band),
    .load_unit_major (load_unit_major),
    .load_unit_minor (load_unit_minor),
    .beat_select     (beat_select),
    .beat_unit_major (beat_unit_major),
    .beat_unit_minor (beat_unit_minor),
    .operands_taken  (operands_taken),
    .release_line    (release_line),
    .head_swap       (head_swap),
    .head_line_id    (head_line_id),
    .head_operands   (head_operands)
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
    .COLUMN_DEPTH (COLUMN_DEPTH),
    .COUNT_W      (COUNT_W)
  ) u_column_gen (
    .clk             (clk),
    .rst_n           (rst_n),
    .stall           (stall),
    .scan_en         (scan_en),
    .load            (load),
    .load_available  (load_available),
    .load_empty      (load_empty),
    .load_swap       (load_swap),
    .load_col_first  (load_col_first),
    .load_col_last   (load_col_last),
    .load_row_centre (load_row_centre),
    .load_perp       (load_perp),
    .load_axial      (load_axial),
    .load_band       (load_band),
    .load_unit_major (load_unit_major),
    .load_unit_minor (load_unit_minor),
    .pop_count       (pop_count),
    .push_valid      (push_valid),
    .push_column     (push_column),
    .push_count      (push_count),
    .push_first_row  (push_first_row),
    .push_last       (push_last),
    .push_perp       (push_perp),
    .push_axial      (push_axial)
  );

  // ==========================================================================
  // Column queue
  // ==========================================================================

  logic                               count_write;
  logic [WINDOW-1:0]                  count_select;
  logic [COUNT_W-1:0]                 count_value;

  logic [STAMP_COORD_W-1:0]           head_column;
  logic                               window_present [WINDOW];
  logic [COUNT_W-1:0]                 window_count [WINDOW];
  logic                               window_last [WINDOW];
  logic [STAMP_COORD_W-1:0]           window_first_row [WINDOW];
  logic signed [WALK_PERP_W-1:0]      window_perp [WINDOW];
  logic signed [WALK_AXIAL_W-1:0]     window_axial [WINDOW];

  rast_walker_column_queue #(
    .DEPTH   (COLUMN_DEPTH),
    .COUNT_W (COUNT_W),
    .WINDOW  (WINDOW)
  ) u_column_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .stall            (stall),
    .scan_en          (scan_en),
    .push_valid       (push_valid),
    .push_column      (push_column),
    .push_count       (push_count),
    .push_first_row   (push_first_row),
    .push_last        (push_last),
    .push_perp        (push_perp),
    .push_axial       (push_axial),
    .pop_count        (pop_count),
    .count_write      (count_write),
    .count_select     (count_select),
    .count_value      (count_value),
    .head_column      (head_column),
    .window_present   (window_present),
    .window_count     (window_count),
    .window_last      (window_last),
    .window_first_row (window_first_row),
    .window_perp      (window_perp),
    .window_axial     (window_axial)
  );

  // ==========================================================================
  // Packer
  // ==========================================================================

  logic signed [WALK_PERP_W-1:0]      continue_perp;
  logic signed [WALK_AXIAL_W-1:0]     continue_axial;
  logic [STAMP_COORD_W-1:0]           continue_row;

  logic                               issue;
  logic                               issue_last;
  logic [TILES-1:0]                   issue_mask;
  logic                               issue_first;
  logic                               issue_load_operands;
  logic [TILES-1:0][WINDOW-1:0]       issue_slot_select;
  logic [WINDOW-1:0]                  issue_partial_select;
  logic [STAMP_COORD_W-1:0]           issue_column;
  logic signed [WALK_PERP_W-1:0]      issue_perp [WINDOW];
  logic signed [WALK_AXIAL_W-1:0]     issue_axial [WINDOW];
  logic [STAMP_COORD_W-1:0]           issue_row [WINDOW];
  logic signed [UNIT_W-1:0]           issue_unit_major;
  logic signed [UNIT_W-1:0]           issue_unit_minor;

  rast_walker_packer #(
    .LINE_DEPTH (LINE_DEPTH),
    .COUNT_W    (COUNT_W),
    .WINDOW     (WINDOW)
  ) u_packer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .stall                 (stall),
    .scan_en               (scan_en),
    .head_column           (head_column),
    .window_present        (window_present),
    .window_count          (window_count),
    .window_last           (window_last),
    .window_first_row      (window_first_row),
    .window_perp           (window_perp),
    .window_axial          (window_axial),
    .pop_count             (pop_count),
    .count_write           (count_write),
    .count_select          (count_select),
    .count_value           (count_value),
    .beat_select           (beat_select),
    .beat_unit_major       (beat_unit_major),
    .beat_unit_minor       (beat_unit_minor),
    .issue_unit_major      (issue_unit_major),
    .issue_unit_minor      (issue_unit_minor),
    .continue_perp         (continue_perp),
    .continue_axial        (continue_axial),
    .continue_row          (continue_row),
    .issue                 (issue),
    .issue_last            (issue_last),
    .issue_mask            (issue_mask),
    .issue_first           (issue_first),
    .issue_load_operands   (issue_load_operands),
    .issue_slot_select     (issue_slot_select),
    .issue_partial_select  (issue_partial_select),
    .issue_column          (issue_column),
    .issue_perp            (issue_perp),
    .issue_axial           (issue_axial),
    .issue_row             (issue_row)
  );

  // ==========================================================================
  // Stamp values and broadcast
  // ==========================================================================

  rast_walker_broadcast #(
    .WINDOW (WINDOW)
  ) u_broadcast (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .stall                 (stall),
    .scan_en               (scan_en),
    .issue                 (issue),
    .issue_last            (issue_last),
    .issue_mask            (issue_mask),
    .issue_first           (issue_first),
    .issue_load_operands   (issue_load_operands),
    .issue_slot_select     (issue_slot_select),
    .issue_partial_select  (issue_partial_select),
    .issue_column          (issue_column),
    .issue_perp            (issue_perp),
    .issue_axial           (issue_axial),
    .issue_row             (issue_row),
    .issue_unit_major      (issue_unit_major),
    .issue_unit_minor      (issue_unit_minor),
    .head_swap             (head_swap),
    .head_line_id          (head_line_id),
    .head_operands         (head_operands),
    .continue_perp         (continue_perp),
    .continue_axial        (continue_axial),
    .continue_row          (continue_row),
    .operands_taken        (operands_taken),
    .release_line          (release_line),
    .op                    (op),
    .st_valid              (st_valid),
    .st_perp               (st_perp),
    .st_axial              (st_axial),
    .beat_valid            (beat_valid),
    .beat_origin           (beat_origin),
    .beat_mask             (beat_mask),
    .beat_line_id          (beat_line_id),
    .beat_last             (beat_last)
  );

endmodule
