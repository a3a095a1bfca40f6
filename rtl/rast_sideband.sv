// ============================================================================
// rast_sideband.sv
// Beat sideband delay line matching the tile latency
// ============================================================================

module rast_sideband
  import rast_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      stall,
  input  logic                      scan_en,

  input  logic                      beat_valid,
  input  logic [TILES*ORIGIN_W-1:0] beat_origin,
  input  logic [TILES-1:0]          beat_mask,
  input  logic [LINE_ID_W-1:0]      beat_line_id,
  input  logic                      beat_last,

  output logic                      out_valid,
  output logic [TILES*ORIGIN_W-1:0] out_origin,
  output logic [TILES-1:0]          out_mask,
  output logic [LINE_ID_W-1:0]      out_line_id,
  output logic                      out_last
);

  logic                      stage_valid   [TILE_LATENCY+1];
  logic [TILES*ORIGIN_W-1:0] stage_origin  [TILE_LATENCY+1];
  logic [TILES-1:0]          stage_mask    [TILE_LATENCY+1];
  logic [LINE_ID_W-1:0]      stage_line_id [TILE_LATENCY+1];
  logic                      stage_last    [TILE_LATENCY+1];

  logic stage_enable;

  assign stage_valid[0]   = beat_valid;
  assign stage_origin[0]  = beat_origin;
  assign stage_mask[0]    = beat_mask;
  assign stage_line_id[0] = beat_line_id;
  assign stage_last[0]    = beat_last;

  // Gates are forced open in reset so that a held line still clears.
  assign stage_enable = !stall || !rst_n;

  // ==========================================================================
  // Delay stages
  // ==========================================================================

  for (genvar stage = 1; stage <= TILE_LATENCY; stage++) begin : gen_stage
    logic gated_clk;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic                      valid_q;
    logic [TILES*ORIGIN_W-1:0] origin_q;
    logic [TILES-1:0]          mask_q;
    logic [LINE_ID_W-1:0]      line_id_q;
    logic                      last_q;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= stage_valid[stage-1];
      end
    end

    always_ff @(posedge gated_clk) begin
      origin_q  <= stage_origin[stage-1];
      mask_q    <= stage_mask[stage-1];
      line_id_q <= stage_line_id[stage-1];
      last_q    <= stage_last[stage-1];
    end

    assign stage_valid[stage]   = valid_q;
    assign stage_origin[stage]  = origin_q;
    assign stage_mask[stage]    = mask_q;
    assign stage_line_id[stage] = line_id_q;
    assign stage_last[stage]    = last_q;
  end

  assign out_valid   = stage_valid[TILE_LATENCY];
  assign out_origin  = stage_origin[TILE_LATENCY];
  assign out_mask    = stage_mask[TILE_LATENCY];
  assign out_line_id = stage_line_id[TILE_LATENCY];
  assign out_last    = stage_last[TILE_LATENCY];

endmodule
