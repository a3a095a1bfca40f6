// ============================================================================
// rast_walker_line_queue.sv
// Setup queue of line records
// ============================================================================

module rast_walker_line_queue
  import rast_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        stall,
  input  logic                        scan_en,

  input  logic                        in_valid,
  output logic                        in_ready,
  input  line_t                       in_line,

  input  logic                        release_line,
  output logic [$clog2(DEPTH):0]      write_pointer,
  output line_t                       lines [DEPTH]
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W:0] release_pointer;
  logic [POINTER_W:0] occupancy;
  logic [POINTER_W:0] occupancy_next;
  logic               push;
  logic               release_now;

  // ==========================================================================
  // Pointers and space
  // ==========================================================================

  // The write side never stalls, so setup can refill the queue while the
  // walk is held. A release counts only at an edge where the walker advances.
  assign push        = in_valid && in_ready;
  assign release_now = release_line && !stall;

  assign occupancy      = write_pointer - release_pointer;
  assign occupancy_next = occupancy + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(release_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer   <= '0;
      release_pointer <= '0;
      in_ready        <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (release_now) begin
        release_pointer <= release_pointer + 1'b1;
      end

      in_ready <= occupancy_next < (POINTER_W + 1)'(DEPTH);
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic  entry_clk;
    line_t entry_line;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[POINTER_W-1:0] == POINTER_W'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_line <= in_line;
    end

    assign lines[entry] = entry_line;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!release_now || occupancy != '0)
        else $error("line queue released while empty");
      assert (occupancy <= (POINTER_W + 1)'(DEPTH))
        else $error("line queue overflow");
    end
  end

endmodule
