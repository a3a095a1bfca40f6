// ============================================================================
// rast_axi.sv
// AXI4-Lite slave and register file
// ============================================================================

module rast_axi
  import rast_pkg::*;
(
  input  logic                        aclk,
  input  logic                        aresetn,
  input  logic                        aresetn_pin,

  input  logic [11:0]                 axi_awaddr,
  input  logic                        axi_awvalid,
  output logic                        axi_awready,
  input  logic [31:0]                 axi_wdata,
  input  logic [3:0]                  axi_wstrb,
  input  logic                        axi_wvalid,
  output logic                        axi_wready,
  output logic [1:0]                  axi_bresp,
  output logic                        axi_bvalid,
  input  logic                        axi_bready,
  input  logic [11:0]                 axi_araddr,
  input  logic                        axi_arvalid,
  output logic                        axi_arready,
  output logic [31:0]                 axi_rdata,
  output logic [1:0]                  axi_rresp,
  output logic                        axi_rvalid,
  input  logic                        axi_rready,

  output logic                        commit_req,
  output logic [PROFILE_INDEX_W-1:0]  commit_index,
  output logic [PROFILE_BITS-1:0]     commit_data,
  input  logic                        commit_ack
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_STAGE   = 12'h020;
  localparam logic [11:0] ADDR_COMMIT  = 12'h040;
  localparam logic [31:0] ID_VALUE     = 32'h4852_4153;
  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;
  localparam int          STAGE_WORDS  = PROFILE_BITS / 32;

  logic                        awready_q;
  logic                        wready_q;
  logic                        bvalid_q;
  logic [1:0]                  bresp_q;
  logic                        arready_q;
  logic                        rvalid_q;
  logic [1:0]                  rresp_q;
  logic [31:0]                 rdata_q;

  logic                        aw_held_q;
  logic                        w_held_q;
  logic [11:0]                 awaddr_q;
  logic [31:0]                 wdata_q;
  logic [3:0]                  wstrb_q;
  logic                        write_busy_q;
  logic                        commit_busy_q;
  logic                        commit_req_q;
  logic [PROFILE_INDEX_W-1:0]  commit_index_q;
  logic [STAGE_WORDS-1:0][31:0] stage_q;

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  // Every ready and valid is gated by the raw reset pin, so no transfer is
  // taken or offered at the first edge of a reset.
  assign axi_awready = awready_q & aresetn_pin;
  assign axi_wready  = wready_q & aresetn_pin;
  assign axi_bvalid  = bvalid_q & aresetn_pin;
  assign axi_arready = arready_q & aresetn_pin;
  assign axi_rvalid  = rvalid_q & aresetn_pin;
  assign axi_bresp   = bresp_q;
  assign axi_rresp   = rresp_q;
  assign axi_rdata   = rdata_q;

  logic aw_fire;
  logic w_fire;
  logic b_fire;
  logic ar_fire;
  logic r_fire;

  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire  = axi_wvalid & axi_wready;
  assign b_fire  = axi_bvalid & axi_bready;
  assign ar_fire = axi_arvalid & axi_arready;
  assign r_fire  = axi_rvalid & axi_rready;

  // ==========================================================================
  // Write decode
  // ==========================================================================

  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_go;
  logic        write_stage;
  logic        write_commit;
  logic        write_mapped;
  logic        commit_start;
  logic        commit_done;

  assign write_addr = aw_held_q ? awaddr_q : axi_awaddr;
  assign write_data = w_held_q ? wdata_q : axi_wdata;
  assign write_strb = w_held_q ? wstrb_q : axi_wstrb;
  assign write_go   = (aw_held_q | aw_fire) & (w_held_q | w_fire);

  assign write_stage  = (write_addr[11:5] == ADDR_STAGE[11:5]) & (write_addr[1:0] == 2'b00);
  assign write_commit = write_addr == ADDR_COMMIT;
  assign write_mapped = write_stage | write_commit | (write_addr == ADDR_ID) | (write_addr == ADDR_STATUS);

  assign commit_start = write_go & write_commit & write_strb[0];
  assign commit_done  = commit_req_q & commit_ack;

  // ==========================================================================
  // Write channel state
  // ==========================================================================

  logic aw_held_next;
  logic w_held_next;
  logic write_busy_next;

  assign aw_held_next    = (aw_held_q | aw_fire) & ~write_go;
  assign w_held_next     = (w_held_q | w_fire) & ~write_go;
  assign write_busy_next = (write_busy_q | write_go) & ~b_fire;

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      aw_held_q    <= 1'b0;
      w_held_q     <= 1'b0;
      write_busy_q <= 1'b0;
      awready_q    <= 1'b0;
      wready_q     <= 1'b0;
    end else begin
      aw_held_q    <= aw_held_next;
      w_held_q     <= w_held_next;
      write_busy_q <= write_busy_next;
      awready_q    <= ~aw_held_next & ~write_busy_next;
      wready_q     <= ~w_held_next & ~write_busy_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_fire) begin
      awaddr_q <= axi_awaddr;
    end
    if (w_fire) begin
      wdata_q <= axi_wdata;
      wstrb_q <= axi_wstrb;
    end
  end

  // ==========================================================================
  // Write response
  // ==========================================================================

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      bvalid_q <= 1'b0;
      bresp_q  <= RESP_OKAY;
    end else if (b_fire) begin
      bvalid_q <= 1'b0;
    end else if (write_go & ~commit_start) begin
      bvalid_q <= 1'b1;
      bresp_q  <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (commit_done) begin
      bvalid_q <= 1'b1;
      bresp_q  <= RESP_OKAY;
    end
  end

  // ==========================================================================
  // Profile staging and commit
  // ==========================================================================

  for (genvar word = 0; word < STAGE_WORDS; word++) begin : gen_stage
    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
      always_ff @(posedge aclk) begin
        if (write_go & write_stage & (write_addr[4:2] == 3'(word)) & write_strb[lane]) begin
          stage_q[word][8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (commit_start) begin
      commit_index_q <= write_data[PROFILE_INDEX_W-1:0];
    end
  end

  // The request rises only while the acknowledge is low. An acknowledge still
  // high from the previous commit, or from one written just before an AXI
  // reset, is waited out with the request held low.
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      commit_busy_q <= 1'b0;
      commit_req_q  <= 1'b0;
    end else begin
      commit_busy_q <= commit_start | (commit_busy_q & ~commit_done);
      commit_req_q  <= (commit_start | commit_busy_q) & ~commit_ack;
    end
  end

  assign commit_req   = commit_req_q;
  assign commit_index = commit_index_q;
  assign commit_data  = stage_q;

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic [31:0] read_data;
  logic        read_mapped;

  always_comb begin
    read_data   = '0;
    read_mapped = 1'b1;
    if (axi_araddr == ADDR_ID) begin
      read_data = ID_VALUE;
    end else if (axi_araddr == ADDR_STATUS) begin
      read_data[0] = commit_busy_q;
    end else if ((axi_araddr[11:5] == ADDR_STAGE[11:5]) & (axi_araddr[1:0] == 2'b00)) begin
      read_data = stage_q[axi_araddr[4:2]];
    end else if (axi_araddr == ADDR_COMMIT) begin
      read_data[PROFILE_INDEX_W-1:0] = commit_index_q;
    end else begin
      read_mapped = 1'b0;
    end
  end

  // The read is sampled at its AR edge, so a write completing at the same
  // edge is not yet visible.
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
      rresp_q   <= RESP_OKAY;
    end else if (ar_fire) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b1;
      rresp_q   <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (r_fire | ~rvalid_q) begin
      arready_q <= 1'b1;
      rvalid_q  <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (ar_fire) begin
      rdata_q <= read_data;
    end
  end

endmodule
