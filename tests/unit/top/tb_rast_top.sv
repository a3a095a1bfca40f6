// ============================================================================
// tb_rast_top.sv
// Top-level bring-up against the reference model
// ============================================================================

`timescale 1ps/1ps

module tb_rast_top;

  import rast_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam int CLK_HALF = 455;

  logic clk  = 1'b0;
  logic aclk = 1'b0;

  // aclk rises at every other clk edge, in the same time step.
  always begin
    #CLK_HALF;
    clk  = 1'b1;
    aclk = ~aclk;
    #CLK_HALF;
    clk  = 1'b0;
  end

  logic rst_n   = 1'b0;
  logic aresetn = 1'b0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [TILES*COVERAGE_W-1:0]  cov_pixel;
  logic [TILES*ORIGIN_W-1:0]    cov_origin;
  logic [TILES-1:0]             cov_mask;
  logic [LINE_ID_W-1:0]         cov_line_id;
  logic                         cov_last;
  logic                         cov_valid;
  logic                         cov_ready   = 1'b0;
  logic                         prim_valid  = 1'b0;
  logic                         prim_ready;
  prim_t                        prim        = '0;
  logic [11:0]                  axi_awaddr  = '0;
  logic                         axi_awvalid = 1'b0;
  logic                         axi_awready;
  logic [31:0]                  axi_wdata   = '0;
  logic [3:0]                   axi_wstrb   = '0;
  logic                         axi_wvalid  = 1'b0;
  logic                         axi_wready;
  logic [1:0]                   axi_bresp;
  logic                         axi_bvalid;
  logic                         axi_bready  = 1'b0;
  logic [11:0]                  axi_araddr  = '0;
  logic                         axi_arvalid = 1'b0;
  logic                         axi_arready;
  logic [31:0]                  axi_rdata;
  logic [1:0]                   axi_rresp;
  logic                         axi_rvalid;
  logic                         axi_rready  = 1'b0;
  logic [SCAN_CHAINS-1:0]       scan_out;

  rast u_rast (
    .cov_pixel       (cov_pixel),
    .cov_origin      (cov_origin),
    .cov_mask        (cov_mask),
    .cov_line_id     (cov_line_id),
    .cov_last        (cov_last),
    .cov_valid       (cov_valid),
    .cov_ready       (cov_ready),
    .clk             (clk),
    .rst_n           (rst_n),
    .prim_valid      (prim_valid),
    .prim_ready      (prim_ready),
    .prim_x0         (prim.x0),
    .prim_y0         (prim.y0),
    .prim_x1         (prim.x1),
    .prim_y1         (prim.y1),
    .prim_half_width (prim.half_width),
    .prim_profile    (prim.profile),
    .prim_line_id    (prim.line_id),
    .aclk            (aclk),
    .aresetn         (aresetn),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int MAX_LINES = 4096;
  localparam int MAX_WORDS = 65536;

  logic [PROFILE_BITS-1:0] profiles [PROFILES];
  logic [PRIM_W-1:0]       prims [MAX_LINES];
  logic [COV_WORD_W-1:0]   words [MAX_WORDS];
  int                      line_count;
  int                      word_count;
  int                      ready_low_pct;
  int                      gap_pct;
  int                      errors = 0;

  // ==========================================================================
  // AXI4-Lite writes
  // ==========================================================================

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge aclk);
    #1;
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hf;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b1;
    while (axi_awvalid || axi_wvalid) begin
      @(posedge aclk);
      if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
      if (axi_wready) begin
        axi_wvalid <= 1'b0;
      end
    end
    do @(posedge aclk); while (!axi_bvalid);
    if (axi_bresp != 2'b00) begin
      errors++;
      $display("ERROR: write to 0x%03x answered %0d", address, axi_bresp);
    end
    #1;
    axi_bready = 1'b0;
  endtask

  task automatic commit_profiles();
    for (int index = 0; index < PROFILES; index++) begin
      for (int word = 0; word < 8; word++) begin
        axi_write(12'h020 + 12'(4 * word), profiles[index][32*word +: 32]);
      end
      axi_write(12'h040, 32'(index));
    end
  endtask

  // ==========================================================================
  // Primitive source
  // ==========================================================================

  int lines_sent = 0;

  task automatic send_lines();
    while (lines_sent < line_count) begin
      @(posedge clk);
      if (prim_valid && prim_ready) begin
        lines_sent++;
      end
      #1;
      if (lines_sent < line_count && $urandom_range(99) >= gap_pct) begin
        prim_valid = 1'b1;
        prim       = prim_t'(prims[lines_sent]);
      end else begin
        prim_valid = 1'b0;
      end
    end
    prim_valid = 1'b0;
  endtask

  // ==========================================================================
  // Coverage sink
  // ==========================================================================

  int                    words_seen = 0;
  logic [COV_WORD_W-1:0] seen;

  always @(posedge clk) begin
    if (cov_valid && cov_ready) begin
      seen = {cov_pixel, cov_origin, cov_mask, cov_line_id, cov_last};
      if (words_seen >= word_count) begin
        errors++;
        $display("ERROR: extra coverage word %0d", words_seen);
      end else if (seen !== words[words_seen]) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR: word %0d differs", words_seen);
          $display("  got      %h", seen);
          $display("  expected %h", words[words_seen]);
        end
      end
      words_seen++;
    end
    #1;
    cov_ready = ($urandom_range(99) >= ready_low_pct);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string  folder;
    int     seed;
    int     counts;
    longint start;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ready_low_pct=%d", ready_low_pct)) begin
      ready_low_pct = 0;
    end
    if (!$value$plusargs("gap_pct=%d", gap_pct)) begin
      gap_pct = 0;
    end
    void'($urandom(seed));
    $readmemh({folder, "/profiles.hex"}, profiles);
    $readmemh({folder, "/prims.hex"}, prims);
    $readmemh({folder, "/words.hex"}, words);
    counts = $fopen({folder, "/counts.txt"}, "r");
    void'($fscanf(counts, "%d %d", line_count, word_count));
    $fclose(counts);

    repeat (10) @(posedge aclk);
    #1;
    rst_n   = 1'b1;
    aresetn = 1'b1;

    commit_profiles();
    $display("%0t: %0d profiles committed", $time, PROFILES);
    start = $time;
    send_lines();
    $display("%0t: %0d lines sent", $time, lines_sent);
    wait (words_seen >= word_count);
    repeat (200) @(posedge clk);

    if (errors == 0 && words_seen == word_count) begin
      $display("PASS tb_rast_top: %0d lines, %0d words, %0d clocks after the profiles", line_count, words_seen,
               ($time - start) / (2 * CLK_HALF));
    end else begin
      $display("FAIL tb_rast_top: %0d errors, %0d of %0d words", errors, words_seen, word_count);
    end
    $finish;
  end

  initial begin
    longint timeout_us;
    if (!$value$plusargs("timeout_us=%d", timeout_us)) begin
      timeout_us = 2000;
    end
    #(timeout_us * 1us);
    $display("FAIL tb_rast_top: timeout with %0d of %0d words", words_seen, word_count);
    $finish;
  end

endmodule
