// ============================================================================
// rast_tile_stand_in.sv
// Seven-stage tile stand-in for return path tests
// ============================================================================

module rast_tile_stand_in
  import rast_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  stall,
  input  logic                  scan_en,
  input  logic                  st_valid,
  input  logic [COVERAGE_W-1:0] st_coverage,
  output logic                  px_valid,
  output logic [COVERAGE_W-1:0] px_coverage
);

  // The tile registers the core reset once more, as the real tile does.
  logic tile_rst_n_q;

  always_ff @(posedge clk) begin
    tile_rst_n_q <= rst_n;
  end

  logic                  stage_valid    [TILE_LATENCY+1];
  logic [COVERAGE_W-1:0] stage_coverage [TILE_LATENCY+1];
  logic                  stage_enable;

  assign stage_valid[0]    = st_valid;
  assign stage_coverage[0] = st_coverage;
  assign stage_enable      = !stall || !tile_rst_n_q;

  for (genvar stage = 1; stage <= TILE_LATENCY; stage++) begin : gen_stage
    logic                  gated_clk;
    logic                  valid_q;
    logic [COVERAGE_W-1:0] coverage_q;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!tile_rst_n_q) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= stage_valid[stage-1];
      end
    end

    always_ff @(posedge gated_clk) begin
      coverage_q <= stage_coverage[stage-1];
    end

    assign stage_valid[stage]    = valid_q;
    assign stage_coverage[stage] = coverage_q;
  end

  assign px_valid    = stage_valid[TILE_LATENCY];
  assign px_coverage = stage_coverage[TILE_LATENCY];

endmodule
