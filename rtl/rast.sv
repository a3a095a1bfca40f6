// ============================================================================
// rast.sv
// Wide-line coverage rasterizer top level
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
  // Reset registers
  // ==========================================================================

  // Each unit takes its own copy of the core reset register, so that the
  // reset of one unit is placed beside it. One shared register reached the
  // profile store's address through about 500 ps of buffer tree (run r33).
  // The keep on each process stops synthesis from merging the copies.
  localparam int RESET_PRIM_FIFO     = 0;
  localparam int RESET_SETUP         = 1;
  localparam int RESET_PROFILE_STORE = 2;
  localparam int RESET_STALL         = 3;
  localparam int RESET_WALKER        = 4;
  localparam int RESET_TILES         = 5;
  localparam int RESET_SIDEBAND      = 6;
  localparam int RESET_COLLECTOR     = 7;
  localparam int RESET_COV_FIFO      = 8;
  localparam int RESET_OUT_QUEUE     = 9;
  localparam int RESET_COPIES        = 10;

  logic [RESET_COPIES-1:0] core_rst_n_q;
  logic                    axi_rst_n_q;

  for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : g_core_reset
    (* keep *)
    logic rst_n_q;

    (* keep *)
    always_ff @(posedge clk) begin
      rst_n_q <= rst_n;
    end

    assign core_rst_n_q[copy] = rst_n_q;
  end

  always_ff @(posedge aclk) begin
    axi_rst_n_q <= aresetn;
  end

  // ==========================================================================
  // Primitive FIFO
  // ==========================================================================

  prim_t      prim_data;
  logic       fifo_valid;
  logic       fifo_ready;
  prim_t      fifo_prim;
  logic [7:0] accepted_count;

  assign prim_data.x0         = prim_x0;
  assign prim_data.y0         = prim_y0;
  assign prim_data.x1         = prim_x1;
  assign prim_data.y1         = prim_y1;
  assign prim_data.half_width = prim_half_width;
  assign prim_data.profile    = prim_profile;
  assign prim_data.line_id    = prim_line_id;

  rast_prim_fifo u_prim_fifo (
    .clk            (clk),
    .rst_n          (core_rst_n_q[RESET_PRIM_FIFO]),
    .rst_n_pin      (rst_n),
    .prim_valid     (prim_valid),
    .prim_ready     (prim_ready),
    .prim_data      (prim_data),
    .out_valid      (fifo_valid),
    .out_ready      (fifo_ready),
    .out_data       (fifo_prim),
    .accepted_count (accepted_count)
  );

  // ==========================================================================
  // Line setup and profile store
  // ==========================================================================

  logic                        prof_rd_en;
  logic [PROFILE_INDEX_W-1:0]  prof_rd_addr;
  logic [PROFILE_BITS-1:0]     prof_rd_data;
  logic                        prof_rd_block;
  logic                        prof_capture_pending;
  logic                        line_valid;
  logic                        line_ready;
  line_t                       line;

  rast_setup u_setup (
    .clk                  (clk),
    .rst_n                (core_rst_n_q[RESET_SETUP]),
    .scan_en              (scan_en),
    .in_valid             (fifo_valid),
    .in_ready             (fifo_ready),
    .in_prim              (fifo_prim),
    .prof_rd_en           (prof_rd_en),
    .prof_rd_addr         (prof_rd_addr),
    .prof_rd_data         (prof_rd_data),
    .prof_rd_block        (prof_rd_block),
    .prof_capture_pending (prof_capture_pending),
    .out_valid            (line_valid),
    .out_ready            (line_ready),
    .out_line             (line)
  );

  logic                        commit_req;
  logic [PROFILE_INDEX_W-1:0]  commit_index;
  logic [PROFILE_BITS-1:0]     commit_data;
  logic                        commit_ack;

  rast_profile_store u_profile_store (
    .clk             (clk),
    .rst_n           (core_rst_n_q[RESET_PROFILE_STORE]),
    .scan_en         (scan_en),
    .rd_en           (prof_rd_en),
    .rd_addr         (prof_rd_addr),
    .rd_data         (prof_rd_data),
    .rd_block        (prof_rd_block),
    .capture_pending (prof_capture_pending),
    .accepted_count  (accepted_count),
    .commit_req      (commit_req),
    .commit_index    (commit_index),
    .commit_data     (commit_data),
    .commit_ack      (commit_ack)
  );

  // ==========================================================================
  // AXI4-Lite slave
  // ==========================================================================

  // commit_req, commit_index and commit_data leave aclk registers and
  // commit_ack a clk register. Both clocks come from one source with aligned
  // rising edges, so these are ordinary single-cycle paths.
  rast_axi u_axi (
    .aclk         (aclk),
    .aresetn      (axi_rst_n_q),
    .aresetn_pin  (aresetn),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .commit_req   (commit_req),
    .commit_index (commit_index),
    .commit_data  (commit_data),
    .commit_ack   (commit_ack)
  );

  // ==========================================================================
  // Stall copies
  // ==========================================================================

  logic             almost_full;
  logic [TILES-1:0] stall_tile;
  logic             stall_walker;

  rast_stall u_stall (
    .clk          (clk),
    .rst_n        (core_rst_n_q[RESET_STALL]),
    .almost_full  (almost_full),
    .stall_tile   (stall_tile),
    .stall_walker (stall_walker)
  );

  // ==========================================================================
  // Stamp walker
  // ==========================================================================

  operands_t                        op;
  logic [TILES-1:0]                 st_valid;
  logic [TILES-1:0][ST_PERP_W-1:0]  st_perp;
  logic [TILES-1:0][ST_AXIAL_W-1:0] st_axial;
  logic                             beat_valid;
  logic [TILES*ORIGIN_W-1:0]        beat_origin;
  logic [TILES-1:0]                 beat_mask;
  logic [LINE_ID_W-1:0]             beat_line_id;
  logic                             beat_last;

  rast_walker u_walker (
    .clk          (clk),
    .rst_n        (core_rst_n_q[RESET_WALKER]),
    .stall        (stall_walker),
    .scan_en      (scan_en),
    .in_valid     (line_valid),
    .in_ready     (line_ready),
    .in_line      (line),
    .op           (op),
    .st_valid     (st_valid),
    .st_perp      (st_perp),
    .st_axial     (st_axial),
    .beat_valid   (beat_valid),
    .beat_origin  (beat_origin),
    .beat_mask    (beat_mask),
    .beat_line_id (beat_line_id),
    .beat_last    (beat_last)
  );

  // ==========================================================================
  // Sample tiles
  // ==========================================================================

  logic [TILES-1:0]                 px_valid;
  logic [TILES-1:0][COVERAGE_W-1:0] px_coverage;

  rast_tile u_tile_0 (
    .clk           (clk),
    .rst_n         (core_rst_n_q[RESET_TILES]),
    .stall         (stall_tile[0]),
    .op_ux         (op.ux),
    .op_uy         (op.uy),
    .op_half_width (op.half_width),
    .op_length     (op.length),
    .op_profile    (op.profile),
    .st_valid      (st_valid[0]),
    .st_perp       (st_perp[0]),
    .st_axial      (st_axial[0]),
    .px_valid      (px_valid[0]),
    .px_coverage   (px_coverage[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  rast_tile u_tile_1 (
    .clk           (clk),
    .rst_n         (core_rst_n_q[RESET_TILES]),
    .stall         (stall_tile[1]),
    .op_ux         (op.ux),
    .op_uy         (op.uy),
    .op_half_width (op.half_width),
    .op_length     (op.length),
    .op_profile    (op.profile),
    .st_valid      (st_valid[1]),
    .st_perp       (st_perp[1]),
    .st_axial      (st_axial[1]),
    .px_valid      (px_valid[1]),
    .px_coverage   (px_coverage[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  rast_tile u_tile_2 (
    .clk           (clk),
    .rst_n         (core_rst_n_q[RESET_TILES]),
    .stall         (stall_tile[2]),
    .op_ux         (op.ux),
    .op_uy         (op.uy),
    .op_half_width (op.half_width),
    .op_length     (op.length),
    .op_profile    (op.profile),
    .st_valid      (st_valid[2]),
    .st_perp       (st_perp[2]),
    .st_axial      (st_axial[2]),
    .px_valid      (px_valid[2]),
    .px_coverage   (px_coverage[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  rast_tile u_tile_3 (
    .clk           (clk),
    .rst_n         (core_rst_n_q[RESET_TILES]),
    .stall         (stall_tile[3]),
    .op_ux         (op.ux),
    .op_uy         (op.uy),
    .op_half_width (op.half_width),
    .op_length     (op.length),
    .op_profile    (op.profile),
    .st_valid      (st_valid[3]),
    .st_perp       (st_perp[3]),
    .st_axial      (st_axial[3]),
    .px_valid      (px_valid[3]),
    .px_coverage   (px_coverage[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  rast_tile u_tile_4 (
    .clk           (clk),
    .rst_n         (core_rst_n_q[RESET_TILES]),
    .stall         (stall_tile[4]),
    .op_ux         (op.ux),
    .op_uy         (op.uy),
    .op_half_width (op.half_width),
    .op_length     (op.length),
    .op_profile    (op.profile),
    .st_valid      (st_valid[4]),
    .st_perp       (st_perp[4]),
    .st_axial      (st_axial[4]),
    .px_valid      (px_valid[4]),
    .px_coverage   (px_coverage[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  rast_tile u_tile_5 (
    .clk           (clk),
    .rst_n         (core_rst_n_q[RESET_TILES]),
    .stall         (stall_tile[5]),
    .op_ux         (op.ux),
    .op_uy         (op.uy),
    .op_half_width (op.half_width),
    .op_length     (op.length),
    .op_profile    (op.profile),
    .st_valid      (st_valid[5]),
    .st_perp       (st_perp[5]),
    .st_axial      (st_axial[5]),
    .px_valid      (px_valid[5]),
    .px_coverage   (px_coverage[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  rast_tile u_tile_6 (
    .clk           (clk),
    .rst_n         (core_rst_n_q[RESET_TILES]),
    .stall         (stall_tile[6]),
    .op_ux         (op.ux),
    .op_uy         (op.uy),
    .op_half_width (op.half_width),
    .op_length     (op.length),
    .op_profile    (op.profile),
    .st_valid      (st_valid[6]),
    .st_perp       (st_perp[6]),
    .st_axial      (st_axial[6]),
    .px_valid      (px_valid[6]),
    .px_coverage   (px_coverage[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  rast_tile u_tile_7 (
    .clk           (clk),
    .rst_n         (core_rst_n_q[RESET_TILES]),
    .stall         (stall_tile[7]),
    .op_ux         (op.ux),
    .op_uy         (op.uy),
    .op_half_width (op.half_width),
    .op_length     (op.length),
    .op_profile    (op.profile),
    .st_valid      (st_valid[7]),
    .st_perp       (st_perp[7]),
    .st_axial      (st_axial[7]),
    .px_valid      (px_valid[7]),
    .px_coverage   (px_coverage[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // Chains 32 to 40 belong to the top's own registers and are stitched in
  // the scan insertion step.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

  // ==========================================================================
  // Sideband delay line
  // ==========================================================================

  logic                      sb_valid;
  logic [TILES*ORIGIN_W-1:0] sb_origin;
  logic [TILES-1:0]          sb_mask;
  logic [LINE_ID_W-1:0]      sb_line_id;
  logic                      sb_last;

  rast_sideband u_sideband (
    .clk          (clk),
    .rst_n        (core_rst_n_q[RESET_SIDEBAND]),
    .stall        (stall_walker),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_origin  (beat_origin),
    .beat_mask    (beat_mask),
    .beat_line_id (beat_line_id),
    .beat_last    (beat_last),
    .out_valid    (sb_valid),
    .out_origin   (sb_origin),
    .out_mask     (sb_mask),
    .out_line_id  (sb_line_id),
    .out_last     (sb_last)
  );

  // ==========================================================================
  // Collector, coverage FIFO and output queue
  // ==========================================================================

  logic                  cov_wr_en;
  logic [COV_WORD_W-1:0] cov_wr_data;
  logic                  read_request;
  logic                  read_issue;
  logic                  read_valid;
  logic [COV_WORD_W-1:0] read_data;

  rast_collector u_collector (
    .clk         (clk),
    .rst_n       (core_rst_n_q[RESET_COLLECTOR]),
    .stall       (stall_walker),
    .px_valid    (px_valid),
    .px_coverage (px_coverage),
    .sb_valid    (sb_valid),
    .sb_origin   (sb_origin),
    .sb_mask     (sb_mask),
    .sb_line_id  (sb_line_id),
    .sb_last     (sb_last),
    .wr_en       (cov_wr_en),
    .wr_data     (cov_wr_data)
  );

  rast_cov_fifo u_cov_fifo (
    .clk          (clk),
    .rst_n        (core_rst_n_q[RESET_COV_FIFO]),
    .wr_en        (cov_wr_en),
    .wr_data      (cov_wr_data),
    .almost_full  (almost_full),
    .read_request (read_request),
    .read_issue   (read_issue),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  rast_out_queue u_out_queue (
    .clk          (clk),
    .rst_n        (core_rst_n_q[RESET_OUT_QUEUE]),
    .rst_n_pin    (rst_n),
    .scan_en      (scan_en),
    .read_request (read_request),
    .read_issue   (read_issue),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .cov_pixel    (cov_pixel),
    .cov_origin   (cov_origin),
    .cov_mask     (cov_mask),
    .cov_line_id  (cov_line_id),
    .cov_last     (cov_last),
    .cov_valid    (cov_valid),
    .cov_ready    (cov_ready)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks judge no state before the first reset
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n_q[RESET_OUT_QUEUE]) begin
      checks_on <= 1'b1;
    end
  end

  // The tiles register their reset once more and clear one clock after the
  // sideband, which is a clock in which these checks are already off.
  always_ff @(posedge clk) begin
    if (checks_on && core_rst_n_q[RESET_OUT_QUEUE]) begin
      assert (stall_tile == {TILES{stall_walker}})
        else $error("stall copies differ: tiles %b, walker %b", stall_tile, stall_walker);
      assert (px_valid == (sb_valid ? sb_mask : '0))
        else $error("tile results and sideband out of step: px_valid %b, mask %b", px_valid, sb_mask);
    end
  end

endmodule
