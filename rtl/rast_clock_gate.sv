// ============================================================================
// rast_clock_gate.sv
// Latch-based clock gate for one register bank
// ============================================================================

module rast_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latch;

  // Synthesis maps this module to the library's integrated clock gate.
  always_latch begin
    if (!clk) begin
      enable_latch = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latch;

endmodule
