// ============================================================================
// rast_setup_delay.sv
// Field carried through consecutive setup stages
// ============================================================================

module rast_setup_delay #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1
) (
  input  logic [STAGES-1:0] stage_clk,
  input  logic [WIDTH-1:0]  d,
  output logic [WIDTH-1:0]  q
);

  // The kit's flops have only an inverted output. Each stage holds the
  // complement of the stage before, so the flops chain without an inverter
  // between them, and an odd chain complements its output once.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [WIDTH-1:0] value;

    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        value <= ~d;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        value <= ~g_stage[stage-1].value;
      end
    end
  end

  if (STAGES % 2 == 1) begin : g_odd
    assign q = ~g_stage[STAGES-1].value;
  end else begin : g_even
    assign q = g_stage[STAGES-1].value;
  end

endmodule
