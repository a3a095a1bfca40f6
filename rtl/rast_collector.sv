// ============================================================================
// rast_collector.sv
// Tile result return and coverage word assembly
// ============================================================================

module rast_collector
  import rast_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             stall,

  input  logic [TILES-1:0]                 px_valid,
  input  logic [TILES-1:0][COVERAGE_W-1:0] px_coverage,

  input  logic                             sb_valid,
  input  logic [TILES*ORIGIN_W-1:0]        sb_origin,
  input  logic [TILES-1:0]                 sb_mask,
  input  logic [LINE_ID_W-1:0]             sb_line_id,
  input  logic                             sb_last,

  output logic                             wr_en,
  output logic [COV_WORD_W-1:0]            wr_data
);

  // ==========================================================================
  // Coverage word layout
  // ==========================================================================

  localparam int PIXEL_LSB   = 0;
  localparam int ORIGIN_LSB  = PIXEL_LSB + TILES * COVERAGE_W;
  localparam int MASK_LSB    = ORIGIN_LSB + TILES * ORIGIN_W;
  localparam int LINE_ID_LSB = MASK_LSB + TILES;
  localparam int LAST_BIT    = LINE_ID_LSB + LINE_ID_W;

  // ==========================================================================
  // Advance detection
  // ==========================================================================

  // The tiles and the sideband move at an edge only when the stall was low
  // in the cycle before it. A one-clock copy of the stall tells whether the
  // words now at their outputs are new, so a held word is taken once.
  logic stall_delayed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_delayed_q <= 1'b0;
    end else begin
      stall_delayed_q <= stall;
    end
  end

  logic take;

  assign take = sb_valid && !stall_delayed_q;

  // ==========================================================================
  // Return stage
  // ==========================================================================

  logic                             return_valid_q;
  logic [TILES-1:0][COVERAGE_W-1:0] return_coverage_q;
  logic [TILES*ORIGIN_W-1:0]        return_origin_q;
  logic [TILES-1:0]                 return_mask_q;
  logic [LINE_ID_W-1:0]             return_line_id_q;
  logic                             return_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    return_coverage_q <= px_coverage;
    return_origin_q   <= sb_origin;
    return_mask_q     <= sb_mask;
    return_line_id_q  <= sb_line_id;
    return_last_q     <= sb_last;
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  logic [TILES*COVERAGE_W-1:0] pixel;

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_pixel
    assign pixel[tile*COVERAGE_W +: COVERAGE_W] = return_mask_q[tile] ? return_coverage_q[tile] : '0;
  end

  logic                  wr_en_q;
  logic [COV_WORD_W-1:0] wr_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
    end else begin
      wr_en_q <= return_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    wr_data_q[PIXEL_LSB +: TILES*COVERAGE_W]  <= pixel;
    wr_data_q[ORIGIN_LSB +: TILES*ORIGIN_W]   <= return_origin_q;
    wr_data_q[MASK_LSB +: TILES]              <= return_mask_q;
    wr_data_q[LINE_ID_LSB +: LINE_ID_W]       <= return_line_id_q;
    wr_data_q[LAST_BIT]                       <= return_last_q;
  end

  assign wr_en   = wr_en_q;
  assign wr_data = wr_data_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Unreset copies of the last edge, because Icarus has no $past
  logic rst_n_last_q;
  logic stall_last_q;

  // The checks judge no state before the first reset
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && rst_n && rst_n_last_q) begin
      assert (!(take && stall_last_q))
        else $error("collector took a tile word that was held at the last edge");
      assert (px_valid == (sb_valid ? sb_mask : '0))
        else $error("tile outputs and sideband out of step: px_valid %b, mask %b", px_valid, sb_mask);
    end
    rst_n_last_q <= rst_n;
    stall_last_q <= stall;
  end

endmodule
