// ============================================================================
// rast_walker_line_queue.sv
// Setup queue of line records
// ============================================================================

module rast_walker_line_queue
  import rast_pkg::*;
#(
  parameter int DEPTH         = 4,
  parameter int WALK_DEPTH    = 2,
  parameter int OPERAND_DEPTH = 2
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              stall,
  input  logic                              scan_en,

  input  logic                              in_valid,
  output logic                              in_ready,
  input  line_t                             in_line,

  input  logic                              load,
  output logic                              load_available,
  output logic                              load_empty,
  output logic                              load_swap,
  output logic [STAMP_COORD_W-1:0]          load_col_first,
  output logic [STAMP_COORD_W-1:0]          load_col_last,
  output logic signed [ROW_W-1:0]           load_row_centre,
  output logic signed [WALK_PERP_W-1:0]     load_perp,
  output logic signed [WALK_AXIAL_W-1:0]    load_axial,
  output logic [BAND_W-1:0]                 load_band,
  output logic signed [UNIT_W-1:0]          load_unit_major,
  output logic signed [UNIT_W-1:0]          load_unit_minor,

  input  logic [DEPTH-1:0]                  beat_select,
  output logic signed [UNIT_W-1:0]          beat_unit_major,
  output logic signed [UNIT_W-1:0]          beat_unit_minor,

  input  logic                              operands_taken,
  input  logic                              release_line,
  output logic                              head_swap,
  output logic [LINE_ID_W-1:0]              head_line_id,
  output operands_t                         head_operands
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // ==========================================================================
  // Space
  // ==========================================================================

  // A record has three parts, each freed when its last reader is done: the
  // walk fields when the column generator loads the line, the operands with
  // the line's first beat and the rest when the line's last beat leaves.
  logic               push;
  logic               load_now;
  logic               operands_now;
  logic               release_now;
  logic [COUNT_W-1:0] occupancy;
  logic [COUNT_W-1:0] occupancy_next;
  logic [COUNT_W-1:0] waiting;
  logic [COUNT_W-1:0] waiting_next;
  logic [COUNT_W-1:0] operands_held;
  logic [COUNT_W-1:0] operands_held_next;

  // The write side never stalls, so setup can refill the queue while the
  // walk is held. Every other event counts only at an edge where the walker
  // advances.
  assign push         = in_valid && in_ready;
  assign load_now     = load && !stall;
  assign operands_now = operands_taken && !stall;
  assign release_now  = release_line && !stall;

  assign occupancy_next     = occupancy + COUNT_W'(push) - COUNT_W'(release_now);
  assign waiting_next       = waiting + COUNT_W'(push) - COUNT_W'(load_now);
  assign operands_held_next = operands_held + COUNT_W'(push) - COUNT_W'(operands_now);

  assign load_available = waiting != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy     <= '0;
      waiting       <= '0;
      operands_held <= '0;
      in_ready      <= 1'b0;
    end else begin
      occupancy     <= occupancy_next;
      waiting       <= waiting_next;
      operands_held <= operands_held_next;
      in_ready      <= occupancy_next < COUNT_W'(DEPTH)
                    && waiting_next < COUNT_W'(WALK_DEPTH)
                    && operands_held_next < COUNT_W'(OPERAND_DEPTH);
    end
  end

  // ==========================================================================
  // Entry selects
  // ==========================================================================

  // One-hot rings, so that every read mux is a plain AND-OR of the entries
  logic [DEPTH-1:0]         write_select;
  logic [DEPTH-1:0]         load_select;
  logic [DEPTH-1:0]         head_select;
  logic [WALK_DEPTH-1:0]    walk_write_select;
  logic [WALK_DEPTH-1:0]    walk_load_select;
  logic [OPERAND_DEPTH-1:0] operand_write_select;
  logic [OPERAND_DEPTH-1:0] operand_read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select         <= DEPTH'(1);
      load_select          <= DEPTH'(1);
      head_select          <= DEPTH'(1);
      walk_write_select    <= WALK_DEPTH'(1);
      walk_load_select     <= WALK_DEPTH'(1);
      operand_write_select <= OPERAND_DEPTH'(1);
      operand_read_select  <= OPERAND_DEPTH'(1);
    end else begin
      if (push) begin
        write_select         <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        walk_write_select    <= {walk_write_select[WALK_DEPTH-2:0], walk_write_select[WALK_DEPTH-1]};
        operand_write_select <= {operand_write_select[OPERAND_DEPTH-2:0], operand_write_select[OPERAND_DEPTH-1]};
      end

      if (load_now) begin
        load_select      <= {load_select[DEPTH-2:0], load_select[DEPTH-1]};
        walk_load_select <= {walk_load_select[WALK_DEPTH-2:0], walk_load_select[WALK_DEPTH-1]};
      end

      if (operands_now) begin
        operand_read_select <= {operand_read_select[OPERAND_DEPTH-2:0], operand_read_select[OPERAND_DEPTH-1]};
      end

      if (release_now) begin
        head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
      end
    end
  end

  // ==========================================================================
  // Walk fields
  // ==========================================================================

  logic                              walk_empty [WALK_DEPTH];
  logic [STAMP_COORD_W-1:0]          walk_col_first [WALK_DEPTH];
  logic [STAMP_COORD_W-1:0]          walk_col_last [WALK_DEPTH];
  logic signed [ROW_W-1:0]           walk_row_centre [WALK_DEPTH];
  logic signed [WALK_PERP_W-1:0]     walk_perp [WALK_DEPTH];
  logic signed [WALK_AXIAL_W-1:0]    walk_axial [WALK_DEPTH];
  logic [BAND_W-1:0]                 walk_band [WALK_DEPTH];

  for (genvar entry = 0; entry < WALK_DEPTH; entry++) begin : g_walk
    logic                            entry_clk;
    logic                            empty;
    logic [STAMP_COORD_W-1:0]        col_first;
    logic [STAMP_COORD_W-1:0]        col_last;
    logic signed [ROW_W-1:0]         row_centre;
    logic signed [WALK_PERP_W-1:0]   perp;
    logic signed [WALK_AXIAL_W-1:0]  axial;
    logic [BAND_W-1:0]               band;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && walk_write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      empty      <= in_line.empty;
      col_first  <= in_line.col_first;
      col_last   <= in_line.col_last;
      row_centre <= in_line.row_centre;
      perp       <= in_line.perp;
      axial      <= in_line.axial;
      band       <= in_line.band;
    end

    assign walk_empty[entry]      = empty;
    assign walk_col_first[entry]  = col_first;
    assign walk_col_last[entry]   = col_last;
    assign walk_row_centre[entry] = row_centre;
    assign walk_perp[entry]       = perp;
    assign walk_axial[entry]      = axial;
    assign walk_band[entry]       = band;
  end

  // ==========================================================================
  // Beat fields
  // ==========================================================================

  logic                              line_swap [DEPTH];
  logic [LINE_ID_W-1:0]              line_id [DEPTH];
  logic signed [UNIT_W-1:0]          line_unit_major [DEPTH];
  logic signed [UNIT_W-1:0]          line_unit_minor [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_line
    logic                            entry_clk;
    logic                            swap;
    logic [LINE_ID_W-1:0]            id;
    logic signed [UNIT_W-1:0]        unit_major;
    logic signed [UNIT_W-1:0]        unit_minor;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      swap       <= in_line.swap;
      id         <= in_line.line_id;
      unit_major <= in_line.unit_major;
      unit_minor <= in_line.unit_minor;
    end

    assign line_swap[entry]       = swap;
    assign line_id[entry]         = id;
    assign line_unit_major[entry] = unit_major;
    assign line_unit_minor[entry] = unit_minor;
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  operands_t line_operands [OPERAND_DEPTH];

  for (genvar entry = 0; entry < OPERAND_DEPTH; entry++) begin : g_operands
    logic      entry_clk;
    operands_t operands;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && operand_write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      operands <= in_line.operands;
    end

    assign line_operands[entry] = operands;
  end

  // ==========================================================================
  // Views
  // ==========================================================================

  // Lines leave in order, so the line of the beat in the broadcast stage is
  // always the oldest one in the queue.
  always_comb begin
    load_empty      = '0;
    load_col_first  = '0;
    load_col_last   = '0;
    load_row_centre = '0;
    load_perp       = '0;
    load_axial      = '0;
    load_band       = '0;

    for (int entry = 0; entry < WALK_DEPTH; entry++) begin
      if (walk_load_select[entry]) begin
        load_empty      = load_empty | walk_empty[entry];
        load_col_first  = load_col_first | walk_col_first[entry];
        load_col_last   = load_col_last | walk_col_last[entry];
        load_row_centre = load_row_centre | walk_row_centre[entry];
        load_perp       = load_perp | walk_perp[entry];
        load_axial      = load_axial | walk_axial[entry];
        load_band       = load_band | walk_band[entry];
      end
    end
  end

  always_comb begin
    load_swap       = '0;
    load_unit_major = '0;
    load_unit_minor = '0;
    beat_unit_major = '0;
    beat_unit_minor = '0;
    head_line_id    = '0;

    for (int entry = 0; entry < DEPTH; entry++) begin
      if (load_select[entry]) begin
        load_swap       = load_swap | line_swap[entry];
        load_unit_major = load_unit_major | line_unit_major[entry];
        load_unit_minor = load_unit_minor | line_unit_minor[entry];
      end

      if (beat_select[entry]) begin
        beat_unit_major = beat_unit_major | line_unit_major[entry];
        beat_unit_minor = beat_unit_minor | line_unit_minor[entry];
      end

      if (head_select[entry]) begin
        head_line_id    = head_line_id | line_id[entry];
      end
    end
  end

  // The head line's swap flag has a register of its own, loaded with the
  // flag of the entry that is the head at the next edge. It selects the
  // sign of every stamp distance and the order of every origin in a beat,
  // and read from the entries it reached st_perp 118 ps late at SS (run r33).
  logic [DEPTH-1:0] head_select_next;
  logic             head_swap_next;

  assign head_select_next = release_now ? {head_select[DEPTH-2:0], head_select[DEPTH-1]} : head_select;

  always_comb begin
    head_swap_next = 1'b0;

    for (int entry = 0; entry < DEPTH; entry++) begin
      if (head_select_next[entry]) begin
        head_swap_next = head_swap_next
                       | ((push && write_select[entry]) ? in_line.swap : line_swap[entry]);
      end
    end
  end

  always_ff @(posedge clk) begin
    head_swap <= head_swap_next;
  end

  always_comb begin
    head_operands = '0;

    for (int entry = 0; entry < OPERAND_DEPTH; entry++) begin
      if (operand_read_select[entry]) begin
        head_operands = head_operands | line_operands[entry];
      end
    end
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
      assert (!release_now || occupancy != '0)
        else $error("line queue released while empty");
      assert (!load_now || waiting != '0)
        else $error("line queue loaded while no line waits");
      assert (!operands_now || operands_held != '0)
        else $error("operands taken while none are held");
      assert (occupancy <= COUNT_W'(DEPTH))
        else $error("line queue overflow");
      assert (waiting <= COUNT_W'(WALK_DEPTH) && operands_held <= COUNT_W'(OPERAND_DEPTH))
        else $error("walk fields or operands overflow");
    end
  end

endmodule
