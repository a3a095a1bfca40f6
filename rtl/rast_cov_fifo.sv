// ============================================================================
// rast_cov_fifo.sv
// Coverage FIFO over eight register-file macros
// ============================================================================

module rast_cov_fifo
  import rast_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  wr_en,
  input  logic [COV_WORD_W-1:0] wr_data,
  output logic                  almost_full,

  output logic                  read_request,
  input  logic                  read_issue,
  output logic                  read_valid,
  output logic [COV_WORD_W-1:0] read_data
);

  localparam int DEPTH        = 128;
  localparam int ADDRESS_W    = 7;
  localparam int COUNT_W      = 8;
  localparam int MACROS       = 8;
  localparam int MACRO_W      = 64;

  // A compare that fires on the count after edge c is seen by the stall
  // copies at c+1, so the tiles still advance at c+1 and hold from c+2. Four
  // words can then still be written at c+1 to c+4: the one in the assembly
  // register, the one in the return stage, and the tile output words loaded
  // at c and at c+1. Hence 128 - 4 = 124.
  localparam int ALMOST_FULL_LEVEL = 124;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [ADDRESS_W-1:0] write_pointer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else if (wr_en) begin
      write_pointer_q <= write_pointer_q + 1'b1;
    end
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  logic [COUNT_W-1:0] count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + COUNT_W'(wr_en) - COUNT_W'(read_issue);
    end
  end

  assign almost_full  = count_q >= COUNT_W'(ALMOST_FULL_LEVEL);
  assign read_request = count_q != '0;

  // ==========================================================================
  // Read side
  // ==========================================================================

  // The address register holds the slot of the last read issued.
  logic                 read_enable_q;
  logic [ADDRESS_W-1:0] read_address_q;
  logic                 read_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q  <= 1'b0;
      read_address_q <= '1;
      read_valid_q   <= 1'b0;
    end else begin
      read_enable_q  <= read_issue;
      read_address_q <= read_address_q + ADDRESS_W'(read_issue);
      read_valid_q   <= read_enable_q;
    end
  end

  assign read_valid = read_valid_q;

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [MACROS*MACRO_W-1:0] macro_write_data;
  logic [MACROS*MACRO_W-1:0] macro_read_data;

  assign macro_write_data = (MACROS*MACRO_W)'(wr_data);

  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_macro
    rast_sram_1r1w_128x64 u_sram (
      .clk           (clk),
      .write_enable  (wr_en),
      .write_address (write_pointer_q),
      .write_data    (macro_write_data[macro*MACRO_W +: MACRO_W]),
      .read_enable   (read_enable_q),
      .read_address  (read_address_q),
      .read_data     (macro_read_data[macro*MACRO_W +: MACRO_W])
    );
  end

  assign read_data = macro_read_data[COV_WORD_W-1:0];

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks judge no state before the first reset
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(wr_en && count_q == COUNT_W'(DEPTH)))
        else $error("coverage FIFO overflow");
      assert (!(read_issue && count_q == '0))
        else $error("coverage FIFO underflow");
    end
  end

endmodule
