// ============================================================================
// four_state_tb.sv
// Unknown control outputs after reset, Icarus
// ============================================================================

`timescale 1ps/1ps

module four_state_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk is 909 ps. aclk toggles at every rising clk edge, so its rising edges
  // fall on every other clk edge.
  localparam int CLK_LOW  = 455;
  localparam int CLK_HIGH = 454;

  logic clk  = 1'b0;
  logic aclk = 1'b0;

  always begin
    #CLK_LOW;
    clk  = 1'b1;
    aclk = ~aclk;
    #CLK_HIGH;
    clk  = 1'b0;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Data inputs stay unknown while their valid is low, so that only the
  // reset can make the control state known.
  logic [255:0] cov_pixel;
  logic [191:0] cov_origin;
  logic [7:0]   cov_mask;
  logic [13:0]  cov_line_id;
  logic         cov_last;
  logic         cov_valid;
  logic         cov_ready   = 1'b0;
  logic         rst_n       = 1'b0;
  logic         prim_valid  = 1'b0;
  logic         prim_ready;
  logic [23:0]  prim_x0     = 'x;
  logic [23:0]  prim_y0     = 'x;
  logic [23:0]  prim_x1     = 'x;
  logic [23:0]  prim_y1     = 'x;
  logic [11:0]  prim_half_width = 'x;
  logic [5:0]   prim_profile    = 'x;
  logic [13:0]  prim_line_id    = 'x;
  logic         aresetn     = 1'b0;
  logic [11:0]  axi_awaddr  = 'x;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata   = 'x;
  logic [3:0]   axi_wstrb   = 'x;
  logic         axi_wvalid  = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready  = 1'b0;
  logic [11:0]  axi_araddr  = 'x;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready  = 1'b0;
  logic         scan_en     = 1'b0;
  logic [40:0]  scan_in     = '0;
  logic [40:0]  scan_out;

  rast dut (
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
    .prim_x0         (prim_x0),
    .prim_y0         (prim_y0),
    .prim_x1         (prim_x1),
    .prim_y1         (prim_y1),
    .prim_half_width (prim_half_width),
    .prim_profile    (prim_profile),
    .prim_line_id    (prim_line_id),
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
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Unknown checks
  // ==========================================================================

  // Each domain is checked from the release of its reset, at every clk edge
  // and again 300 ps after it.
  logic core_checked = 1'b0;
  logic axi_checked  = 1'b0;
  bit   failed       = 1'b0;

  task automatic expect_known(input logic enabled, input logic [255:0] value, input string name);
    if (enabled && !failed && $isunknown(value)) begin
      $display("FOUR_STATE FAIL %s unknown at %0t ps", name, $time);
      failed = 1'b1;
    end
  endtask

  task automatic check_outputs;
    expect_known(core_checked, cov_valid, "cov_valid");
    expect_known(core_checked, prim_ready, "prim_ready");
    expect_known(core_checked && cov_valid === 1'b1, cov_last, "cov_last");
    expect_known(core_checked && cov_valid === 1'b1, cov_mask, "cov_mask");
    expect_known(axi_checked, axi_awready, "axi_awready");
    expect_known(axi_checked, axi_wready, "axi_wready");
    expect_known(axi_checked, axi_bvalid, "axi_bvalid");
    expect_known(axi_checked, axi_arready, "axi_arready");
    expect_known(axi_checked, axi_rvalid, "axi_rvalid");
    expect_known(axi_checked && axi_bvalid === 1'b1, axi_bresp, "axi_bresp");
    expect_known(axi_checked && axi_rvalid === 1'b1, axi_rresp, "axi_rresp");
  endtask

  always @(posedge clk) begin
    check_outputs();
    #300;
    check_outputs();
  end

  // ==========================================================================
  // Coverage sink
  // ==========================================================================

  int cycle      = 0;
  int words      = 0;
  int last_words = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cov_valid === 1'b1 && cov_ready === 1'b1) begin
      words <= words + 1;
      if (cov_last === 1'b1)
        last_words <= last_words + 1;
    end
  end

  // Ready is high in 9 of every 16 cycles, in runs of one to three
  always @(negedge clk) begin
    cov_ready = core_checked && ((16'b1011_0110_1101_0011 >> (cycle % 16)) & 1'b1);
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic send_line(input int x0, input int y0, input int x1, input int y1, input int line_id);
    prim_valid      = 1'b1;
    prim_x0         = 24'(x0 * 256);
    prim_y0         = 24'(y0 * 256);
    prim_x1         = 24'(x1 * 256);
    prim_y1         = 24'(y1 * 256);
    prim_half_width = 12'h200;
    prim_profile    = 6'd0;
    prim_line_id    = 14'(line_id);
    do
      @(posedge clk);
    while (prim_ready !== 1'b1);
    @(negedge clk);
    prim_valid      = 1'b0;
    prim_x0         = 'x;
    prim_y0         = 'x;
    prim_x1         = 'x;
    prim_y1         = 'x;
    prim_half_width = 'x;
    prim_profile    = 'x;
    prim_line_id    = 'x;
  endtask

  bit write_done = 1'b0;
  bit read_done  = 1'b0;

  // Commit of profile 0
  task automatic axi_write;
    bit aw_taken;
    bit w_taken;
    aw_taken    = 1'b0;
    w_taken     = 1'b0;
    axi_awvalid = 1'b1;
    axi_awaddr  = 12'h040;
    axi_wvalid  = 1'b1;
    axi_wdata   = 32'd0;
    axi_wstrb   = 4'hf;
    axi_bready  = 1'b1;
    while (!write_done) begin
      @(posedge aclk);
      aw_taken   = aw_taken || axi_awready === 1'b1;
      w_taken    = w_taken || axi_wready === 1'b1;
      write_done = axi_bvalid === 1'b1;
      @(negedge clk);
      if (aw_taken) begin
        axi_awvalid = 1'b0;
        axi_awaddr  = 'x;
      end
      if (w_taken) begin
        axi_wvalid = 1'b0;
        axi_wdata  = 'x;
        axi_wstrb  = 'x;
      end
    end
    axi_bready = 1'b0;
  endtask

  task automatic axi_read;
    bit ar_taken;
    ar_taken    = 1'b0;
    axi_arvalid = 1'b1;
    axi_araddr  = 12'h000;
    axi_rready  = 1'b1;
    while (!read_done) begin
      @(posedge aclk);
      ar_taken  = ar_taken || axi_arready === 1'b1;
      read_done = axi_rvalid === 1'b1;
      @(negedge clk);
      if (ar_taken) begin
        axi_arvalid = 1'b0;
        axi_araddr  = 'x;
      end
    end
    axi_rready = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam int CYCLES = 3000;

  initial begin
    // Minimum reset lengths, 8 clk and 4 aclk rising edges
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n        = 1'b1;
    aresetn      = 1'b1;
    core_checked = 1'b1;
    axi_checked  = 1'b1;

    repeat (4) @(negedge clk);
    fork
      begin
        axi_write();
        axi_read();
      end
      begin
        send_line(100, 100, 140, 112, 1);
        send_line(300, 200, 306, 240, 2);
      end
    join
  end

  // A design that never answers ends here too.
  initial begin
    wait (failed || cycle >= CYCLES);
    if (!failed && (!write_done || !read_done || last_words != 2))
      $display("FOUR_STATE FAIL traffic incomplete: write %0d, read %0d, %0d words, %0d last",
               write_done, read_done, words, last_words);
    else if (!failed)
      $display("FOUR_STATE PASS %0d cycles, %0d words, 2 lines, 1 write, 1 read", cycle, words);
    $finish;
  end

endmodule
