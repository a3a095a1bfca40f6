// ============================================================================
// rast_sram_models_tb.sv
// Self-checking testbench for the macro models
// ============================================================================

module rast_sram_models_tb;

  logic clk = 1'b0;

  always #5 clk = !clk;

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic        wen_in = 1'b0;
  logic        ren_in = 1'b0;
  logic [6:0]  waddr_in = '0;
  logic [6:0]  raddr_in = '0;
  logic [63:0] wdata_in = '0;
  logic [63:0] wmask_in = '1;
  logic [63:0] rdata_out;

  fakeregfile_128x64 u_regfile (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (wen_in),
    .ren_in    (ren_in),
    .waddr_in  (waddr_in),
    .raddr_in  (raddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in),
    .rdata_out (rdata_out)
  );

  // ==========================================================================
  // Single-port RAM
  // ==========================================================================

  logic         ce_in = 1'b0;
  logic         we_in = 1'b0;
  logic [5:0]   addr_in = '0;
  logic [255:0] wd_in = '0;
  logic [255:0] rd_out;

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [63:0]  regfile_model [128];
  logic [255:0] ram_model [64];
  logic [63:0]  held_word;
  logic [63:0]  random_data;
  logic [63:0]  random_mask;
  logic [6:0]   random_address;
  logic [255:0] random_line;
  logic [255:0] held_line;
  int           errors = 0;
  bit           finished = 1'b0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic regfile_write(input logic [6:0] address, input logic [63:0] data, input logic [63:0] mask);
    wen_in   <= 1'b1;
    waddr_in <= address;
    wdata_in <= data;
    wmask_in <= mask;
    @(posedge clk);
    wen_in   <= 1'b0;
    regfile_model[address] = (regfile_model[address] & ~mask) | (data & mask);
  endtask

  task automatic regfile_read(input logic [6:0] address);
    ren_in   <= 1'b1;
    raddr_in <= address;
    @(posedge clk);
    ren_in   <= 1'b0;
    @(posedge clk);
    check(rdata_out == regfile_model[address], $sformatf("register file read mismatch at %0d: %h, expected %h", address, rdata_out, regfile_model[address]));
  endtask

  task automatic ram_access(input logic enable, input logic write, input logic [5:0] address, input logic [255:0] data);
    ce_in   <= enable;
    we_in   <= write;
    addr_in <= address;
    wd_in   <= data;
    @(posedge clk);
    ce_in   <= 1'b0;
    if (enable && write) begin
      ram_model[address] = data;
    end
  endtask

  initial begin
    @(posedge clk);

    // Register file: fill, read back, masked writes
    for (int address = 0; address < 128; address++) begin
      random_data = {$urandom(), $urandom()};
      regfile_write(7'(address), random_data, '1);
    end
    for (int trial = 0; trial < 300; trial++) begin
      random_data = {$urandom(), $urandom()};
      random_mask = {$urandom(), $urandom()};
      random_address = 7'($urandom_range(127));
      regfile_write(random_address, random_data, random_mask);
      random_address = 7'($urandom_range(127));
      regfile_read(random_address);
    end

    // Register file: output held across writes and idle cycles
    regfile_read(7'd5);
    held_word = rdata_out;
    regfile_write(7'd5, ~held_word, '1);
    repeat (3) @(posedge clk);
    @(posedge clk);
    check(rdata_out == held_word, "register file output changed without a read");

    // Register file: read and write of one address at one edge
    held_word = regfile_model[9];
    ren_in   <= 1'b1;
    raddr_in <= 7'd9;
    wen_in   <= 1'b1;
    waddr_in <= 7'd9;
    wdata_in <= ~held_word;
    wmask_in <= '1;
    @(posedge clk);
    ren_in <= 1'b0;
    wen_in <= 1'b0;
    regfile_model[9] = ~held_word;
    @(posedge clk);
    check(rdata_out == held_word, "same-address read did not return the old word");
    regfile_read(7'd9);

    // RAM: fill, read back, output held across writes and disabled cycles
    for (int address = 0; address < 64; address++) begin
      random_line = {8{$urandom()}};
      ram_access(1'b1, 1'b1, 6'(address), random_line);
    end
    for (int trial = 0; trial < 200; trial++) begin
      if ($urandom_range(1) == 0) begin
        random_line = {8{$urandom()}};
        ram_access(1'b1, 1'b1, 6'($urandom_range(63)), random_line);
      end else begin
        held_line = ram_model[6'(trial % 64)];
        ram_access(1'b1, 1'b0, 6'(trial % 64), '0);
        @(posedge clk);
        check(rd_out == held_line, "RAM read mismatch");
      end
    end
    held_line = rd_out;
    ram_access(1'b1, 1'b1, 6'd3, ~held_line);
    ram_access(1'b0, 1'b1, 6'd4, ~held_line);
    ram_access(1'b0, 1'b0, 6'd3, '0);
    @(posedge clk);
    check(rd_out == held_line, "RAM output changed without a read");
    ram_access(1'b1, 1'b0, 6'd4, '0);
    @(posedge clk);
    check(rd_out == ram_model[4], "RAM wrote with ce_in low");

    $display("%0d errors", errors);
    finished = 1'b1;
    $finish;
  end

  // Verdict after the simulator's own finish message
  final begin
    if (errors == 0 && finished) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
  end

endmodule
