// ============================================================================
// four_state_unreset_valid.sv
// Stand-in top whose coverage valid is never reset
// ============================================================================

module rast
  import rast_pkg::*;
(
  output logic [TILES*COVERAGE_W-1:0]  cov_pixel,
  output logic [TILES*ORIGIN_W-1:0]    cov_origin,
  output logic [TILES-1:0]             cov_mask,
  output logic [LINE_ID_W-1:0]         cov_line_id,
  output logic                         cov_last,
  output logic                         cov_valid,
  input  logic                         cov_ready,

  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         prim_valid,
  output logic                         prim_ready,
  input  logic [COORD_W-1:0]           prim_x0,
  input  logic [COORD_W-1:0]           prim_y0,
  input  logic [COORD_W-1:0]           prim_x1,
  input  logic [COORD_W-1:0]           prim_y1,
  input  logic [HALF_WIDTH_W-1:0]      prim_half_width,
  input  logic [PROFILE_INDEX_W-1:0]   prim_profile,
  input  logic [LINE_ID_W-1:0]         prim_line_id,

  input  logic                         aclk,
  input  logic                         aresetn,
  input  logic [11:0]                  axi_awaddr,
  input  logic                         axi_awvalid,
  output logic                         axi_awready,
  input  logic [31:0]                  axi_wdata,
  input  logic [3:0]                   axi_wstrb,
  input  logic                         axi_wvalid,
  output logic                         axi_wready,
  output logic [1:0]                   axi_bresp,
  output logic                         axi_bvalid,
  input  logic                         axi_bready,
  input  logic [11:0]                  axi_araddr,
  input  logic                         axi_arvalid,
  output logic                         axi_arready,
  output logic [31:0]                  axi_rdata,
  output logic [1:0]                   axi_rresp,
  output logic                         axi_rvalid,
  input  logic                         axi_rready,

  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  // ==========================================================================
  // One word for every primitive
  // ==========================================================================

  logic       ready_q;
  logic [3:0] pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  // The word count has no reset, so cov_valid stays unknown.
  always_ff @(posedge clk) begin
    pending_q <= pending_q + 4'(prim_valid && prim_ready) - 4'(cov_valid && cov_ready);
  end

  assign prim_ready  = ready_q && rst_n;
  assign cov_valid   = pending_q != '0 && rst_n;
  assign cov_last    = 1'b1;
  assign cov_mask    = '0;
  assign cov_pixel   = '0;
  assign cov_origin  = '0;
  assign cov_line_id = '0;

  // ==========================================================================
  // AXI4-Lite
  // ==========================================================================

  logic bvalid_q;
  logic rvalid_q;

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      bvalid_q <= (bvalid_q && !axi_bready) || (axi_awvalid && axi_awready);
      rvalid_q <= (rvalid_q && !axi_rready) || (axi_arvalid && axi_arready);
    end
  end

  assign axi_awready = aresetn && !bvalid_q && axi_awvalid && axi_wvalid;
  assign axi_wready  = axi_awready;
  assign axi_bvalid  = bvalid_q && aresetn;
  assign axi_bresp   = 2'b00;
  assign axi_arready = aresetn && !rvalid_q;
  assign axi_rvalid  = rvalid_q && aresetn;
  assign axi_rresp   = 2'b00;
  assign axi_rdata   = 32'h4852_4153;

  assign scan_out = scan_in;

endmodule
