// ============================================================================
// rast_walker_column_queue.sv
// Column queue between generator and packer
// ============================================================================

module rast_walker_column_queue
  import rast_pkg::*;
#(
  parameter int DEPTH   = 4,
  parameter int COUNT_W = 6,
  parameter int WINDOW  = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              stall,
  input  logic                              scan_en,

  input  logic                              push_valid,
  input  logic [STAMP_COORD_W-1:0]          push_column,
  input  logic [COUNT_W-1:0]                push_count,
  input  logic [STAMP_COORD_W-1:0]          push_first_row,
  input  logic                              push_last,
  input  logic signed [WALK_PERP_W-1:0]     push_perp,
  input  logic signed [WALK_AXIAL_W-1:0]    push_axial,

  input  logic [1:0]                        pop_count,
  input  logic                              count_write,
  input  logic [WINDOW-1:0]                 count_select,
  input  logic [COUNT_W-1:0]                count_value,

  output logic [STAMP_COORD_W-1:0]          head_column,
  output logic                              window_present [WINDOW],
  output logic [COUNT_W-1:0]                window_count [WINDOW],
  output logic                              window_last [WINDOW],
  output logic [STAMP_COORD_W-1:0]          window_first_row [WINDOW],
  output logic signed [WALK_PERP_W-1:0]     window_perp [WINDOW],
  output logic signed [WALK_AXIAL_W-1:0]    window_axial [WINDOW]
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic                 control_clk;
  logic [DEPTH-1:0]     head_select;
  logic [DEPTH-1:0]     tail_select;
  logic [POINTER_W:0]   occupancy;
  logic [DEPTH-1:0]     position_select [WINDOW];
  logic [DEPTH-1:0]     count_entry;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  rast_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!stall || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // One-hot rings, so that every window mux is a plain AND-OR of the entries
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      head_select <= DEPTH'(1);
      tail_select <= DEPTH'(1);
      occupancy   <= '0;
    end else begin
      head_select <= (head_select << pop_count) | (head_select >> (DEPTH - int'(pop_count)));
      occupancy   <= occupancy + (POINTER_W + 1)'(push_valid) - (POINTER_W + 1)'(pop_count);

      if (push_valid) begin
        tail_select <= {tail_select[DEPTH-2:0], tail_select[DEPTH-1]};
      end
    end
  end

  for (genvar position = 0; position < WINDOW; position++) begin : g_position
    assign position_select[position] = (head_select << position)
                                     | (head_select >> (DEPTH - position));
  end

  always_comb begin
    count_entry = '0;

    for (int position = 0; position < WINDOW; position++) begin
      if (count_select[position]) begin
        count_entry = count_entry | position_select[position];
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // The packer rewrites the count of a partly used column, so the count has
  // a clock of its own.
  logic [STAMP_COORD_W-1:0]        column [DEPTH];
  logic                            last [DEPTH];
  logic [COUNT_W-1:0]              count [DEPTH];
  logic [STAMP_COORD_W-1:0]        first_row [DEPTH];
  logic signed [WALK_PERP_W-1:0]   perp [DEPTH];
  logic signed [WALK_AXIAL_W-1:0]  axial [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                            push_here;
    logic                            count_here;
    logic                            data_clk;
    logic                            count_clk;
    logic [STAMP_COORD_W-1:0]        entry_column;
    logic                            entry_last;
    logic [COUNT_W-1:0]              entry_count;
    logic [STAMP_COORD_W-1:0]        entry_first_row;
    logic signed [WALK_PERP_W-1:0]   entry_perp;
    logic signed [WALK_AXIAL_W-1:0]  entry_axial;

    assign push_here  = push_valid && tail_select[entry];
    assign count_here = count_write && count_entry[entry];

    rast_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (!stall && push_here),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    rast_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (!stall && (push_here || count_here)),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge data_clk) begin
      entry_column    <= push_column;
      entry_last      <= push_last;
      entry_first_row <= push_first_row;
      entry_perp      <= push_perp;
      entry_axial     <= push_axial;
    end

    always_ff @(posedge count_clk) begin
      if (push_here) begin
        entry_count <= push_count;
      end else begin
        entry_count <= count_value;
      end
    end

    assign column[entry]    = entry_column;
    assign last[entry]      = entry_last;
    assign count[entry]     = entry_count;
    assign first_row[entry] = entry_first_row;
    assign perp[entry]      = entry_perp;
    assign axial[entry]     = entry_axial;
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  always_comb begin
    head_column = '0;

    for (int position = 0; position < WINDOW; position++) begin
      window_present[position]   = occupancy > (POINTER_W + 1)'(position);
      window_count[position]     = '0;
      window_last[position]      = '0;
      window_first_row[position] = '0;
      window_perp[position]      = '0;
      window_axial[position]     = '0;

      for (int entry = 0; entry < DEPTH; entry++) begin
        if (position_select[position][entry]) begin
          window_count[position]     = window_count[position] | count[entry];
          window_last[position]      = window_last[position] | last[entry];
          window_first_row[position] = window_first_row[position] | first_row[entry];
          window_perp[position]      = window_perp[position] | perp[entry];
          window_axial[position]     = window_axial[position] | axial[entry];
        end
      end
    end

    for (int entry = 0; entry < DEPTH; entry++) begin
      if (head_select[entry]) begin
        head_column = head_column | column[entry];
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
    if (checks_on && rst_n && !stall) begin
      assert (occupancy <= (POINTER_W + 1)'(DEPTH))
        else $error("column queue overflow");
      assert ((POINTER_W + 1)'(pop_count) <= occupancy)
        else $error("column queue pops more columns than present");
      assert (!(push_valid && count_write && (count_entry & tail_select) != '0))
        else $error("count rewrite hits the pushed entry");
    end
  end

endmodule
