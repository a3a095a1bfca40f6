// ============================================================================
// rast_profile_store.sv
// Profile memory and core side of commit
// ============================================================================

module rast_profile_store
  import rast_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        rd_en,
  input  logic [PROFILE_INDEX_W-1:0]  rd_addr,
  output logic [PROFILE_BITS-1:0]     rd_data,
  output logic                        rd_block,
  input  logic                        capture_pending,

  input  logic [7:0]                  accepted_count,

  input  logic                        commit_req,
  input  logic [PROFILE_INDEX_W-1:0]  commit_index,
  input  logic [PROFILE_BITS-1:0]     commit_data,
  output logic                        commit_ack
);

  logic        pending_q;
  logic [7:0]  commit_point_q;
  logic [7:0]  read_count_q;
  logic        block_q;
  logic        ack_q;

  // ==========================================================================
  // Commit sequence
  // ==========================================================================

  logic        commit_start;
  logic        commit_write;
  logic        pending_next;
  logic [7:0]  commit_point_next;
  logic [7:0]  read_count_next;

  // The write also needs the request, so a commit dropped by an AXI reset is
  // never written with staging words that may change afterwards.
  assign commit_start = commit_req & ~pending_q & ~ack_q;
  assign commit_write = rst_n & block_q & ~capture_pending & commit_req;

  assign pending_next      = commit_start | (pending_q & commit_req & ~commit_write);
  assign commit_point_next = commit_start ? accepted_count : commit_point_q;
  assign read_count_next   = read_count_q + {7'd0, rd_en};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q    <= 1'b0;
      read_count_q <= '0;
      block_q      <= 1'b0;
      ack_q        <= 1'b0;
    end else begin
      pending_q    <= pending_next;
      read_count_q <= read_count_next;
      block_q      <= pending_next & (read_count_next == commit_point_next);
      ack_q        <= commit_write | (ack_q & commit_req);
    end
  end

  always_ff @(posedge clk) begin
    if (commit_start) begin
      commit_point_q <= accepted_count;
    end
  end

  assign rd_block   = block_q;
  assign commit_ack = ack_q;

  // ==========================================================================
  // Profile memory
  // ==========================================================================

  // The macro is disabled during scan shift so that shifted values in the
  // control registers cannot overwrite a profile.
  logic                        memory_enable;
  logic [PROFILE_INDEX_W-1:0]  memory_address;

  assign memory_enable  = (rd_en | commit_write) & ~scan_en;
  assign memory_address = commit_write ? commit_index : rd_addr;

  rast_sram_1p_64x256 u_memory (
    .clk          (clk),
    .enable       (memory_enable),
    .write_enable (commit_write),
    .address      (memory_address),
    .write_data   (commit_data),
    .read_data    (rd_data)
  );

endmodule
