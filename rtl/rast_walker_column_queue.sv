// ============================================================================
// rast_walker_column_queue.sv
// Column queue between generator and packer
// ============================================================================

module rast_walker_column_queue
  import rast_pkg::*;
#(
  parameter int DEPTH   = 4,
  parameter int COUNT_W = 6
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

  input  logic                              count_write,
  input  logic [DEPTH-1:0]                  count_entry,
  input  logic [COUNT_W-1:0]                count_value,

  input  logic                              base_write,
  input  logic [DEPTH-1:0]                  base_entry,
  input  logic [STAMP_COORD_W-1:0]          base_first_row,
  input  logic signed [WALK_PERP_W-1:0]     base_perp,
  input  logic signed [WALK_AXIAL_W-1:0]    base_axial,

  output logic [STAMP_COORD_W-1:0]          entry_column [DEPTH],
  output logic [COUNT_W-1:0]                entry_count [DEPTH],
  output logic                              entry_last [DEPTH],
  output logic [STAMP_COORD_W-1:0]          entry_first_row [DEPTH],
  output logic signed [WALK_PERP_W-1:0]     entry_perp [DEPTH],
  output logic signed [WALK_AXIAL_W-1:0]    entry_axial [DEPTH]
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic                 control_clk;
  logic [POINTER_W-1:0] tail;

  // ==========================================================================
  // Tail pointer
  // ==========================================================================

  rast_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!stall || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (push_valid) begin
      tail <= tail + 1'b1;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // The packer rewrites the count of a partly used column and the beat
  // stage rewrites its first row and distances one clock later, so each
  // entry has a separate clock for each half.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic push_here;
    logic count_here;
    logic base_here;
    logic                            head_clk;
    logic                            base_clk;
    logic [STAMP_COORD_W-1:0]        column;
    logic                            last;
    logic [COUNT_W-1:0]              count;
    logic [STAMP_COORD_W-1:0]        first_row;
    logic signed [WALK_PERP_W-1:0]   perp;
    logic signed [WALK_AXIAL_W-1:0]  axial;

    assign push_here  = push_valid && tail == POINTER_W'(entry);
    assign count_here = count_write && count_entry[entry];
    assign base_here  = base_write && base_entry[entry];

    rast_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (!stall && (push_here || count_here)),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    rast_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (!stall && (push_here || base_here)),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge head_clk) begin
      if (push_here) begin
        column <= push_column;
        last   <= push_last;
        count  <= push_count;
      end else begin
        count  <= count_value;
      end
    end

    always_ff @(posedge base_clk) begin
      if (push_here) begin
        first_row <= push_first_row;
        perp      <= push_perp;
        axial     <= push_axial;
      end else begin
        first_row <= base_first_row;
        perp      <= base_perp;
        axial     <= base_axial;
      end
    end

    assign entry_column[entry]    = column;
    assign entry_last[entry]      = last;
    assign entry_count[entry]     = count;
    assign entry_first_row[entry] = first_row;
    assign entry_perp[entry]      = perp;
    assign entry_axial[entry]     = axial;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && !stall) begin
      assert (!(push_valid && count_write && count_entry[tail]))
        else $error("count rewrite hits the pushed entry");
      assert (!(push_valid && base_write && base_entry[tail]))
        else $error("base rewrite hits the pushed entry");
    end
  end

endmodule
