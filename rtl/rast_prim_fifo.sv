// ============================================================================
// rast_prim_fifo.sv
// Primitive input register and line FIFO
// ============================================================================

module rast_prim_fifo
  import rast_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_n_pin,

  input  logic       prim_valid,
  output logic       prim_ready,
  input  prim_t      prim_data,

  output logic       out_valid,
  input  logic       out_ready,
  output prim_t      out_data,

  output logic [7:0] accepted_count
);

  localparam int DEPTH     = 128;
  localparam int ADDRESS_W = 7;
  localparam int COUNT_W   = 8;
  localparam int MACRO_W   = 64;

  // A read issued in cycle k reaches a buffer place at edge k+3 and the
  // output register at k+4, so four places sustain one line per clock.
  localparam int PLACES    = 4;
  localparam int PLACE_W   = 2;
  localparam int POINTER_W = PLACE_W + 1;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic prim_ready_q;
  logic handshake;

  assign prim_ready = prim_ready_q && rst_n_pin;
  assign handshake  = prim_valid && prim_ready;

  logic  in_valid_q;
  prim_t in_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= prim_data;
  end

  // ==========================================================================
  // Accepted lines
  // ==========================================================================

  logic [7:0] accepted_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_count_q <= '0;
    end else begin
      accepted_count_q <= accepted_count_q + 8'(handshake);
    end
  end

  assign accepted_count = accepted_count_q;

  // ==========================================================================
  // Occupancy and ready
  // ==========================================================================

  // The count holds lines written or about to be written into the macros and
  // not yet read. Ready is raised only if the line now being accepted still
  // leaves a free slot, so every line that passes the input register fits.
  logic               read_issue;
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W:0]   claimed_next;

  assign count_next   = count_q + COUNT_W'(in_valid_q) - COUNT_W'(read_issue);
  assign claimed_next = (COUNT_W+1)'(count_next) + (COUNT_W+1)'(handshake);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q      <= '0;
      prim_ready_q <= 1'b0;
    end else begin
      count_q      <= count_next;
      prim_ready_q <= claimed_next < (COUNT_W+1)'(DEPTH);
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [ADDRESS_W-1:0] write_pointer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else if (in_valid_q) begin
      write_pointer_q <= write_pointer_q + 1'b1;
    end
  end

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

  logic [2*MACRO_W-1:0] read_data;

  for (genvar macro = 0; macro < 2; macro++) begin : gen_macro
    rast_sram_1r1w_128x64 u_sram (
      .clk           (clk),
      .write_enable  (in_valid_q),
      .write_address (write_pointer_q),
      .write_data    (in_data_q[macro*MACRO_W +: MACRO_W]),
      .read_enable   (read_enable_q),
      .read_address  (read_address_q),
      .read_data     (read_data[macro*MACRO_W +: MACRO_W])
    );
  end

  // ==========================================================================
  // Read credits
  // ==========================================================================

  logic [POINTER_W-1:0] issue_count_q;
  logic [POINTER_W-1:0] buffer_write_pointer_q;
  logic [POINTER_W-1:0] buffer_read_pointer_q;
  logic [POINTER_W-1:0] places_claimed;
  logic                 buffer_not_empty;

  assign places_claimed   = issue_count_q - buffer_read_pointer_q;
  assign buffer_not_empty = buffer_write_pointer_q != buffer_read_pointer_q;
  assign read_issue       = count_q != '0 && places_claimed != POINTER_W'(PLACES);

  // ==========================================================================
  // Buffer places
  // ==========================================================================

  prim_t place_line [PLACES];

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      place_line[buffer_write_pointer_q[PLACE_W-1:0]] <= read_data;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic  out_valid_q;
  prim_t out_data_q;
  logic  out_load;

  assign out_load = out_ready || !out_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_count_q          <= '0;
      buffer_write_pointer_q <= '0;
      buffer_read_pointer_q  <= '0;
      out_valid_q            <= 1'b0;
    end else begin
      issue_count_q          <= issue_count_q + POINTER_W'(read_issue);
      buffer_write_pointer_q <= buffer_write_pointer_q + POINTER_W'(read_valid_q);
      if (out_load) begin
        buffer_read_pointer_q <= buffer_read_pointer_q + POINTER_W'(buffer_not_empty);
        out_valid_q           <= buffer_not_empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_q <= place_line[buffer_read_pointer_q[PLACE_W-1:0]];
    end
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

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
      assert (!(in_valid_q && count_q == COUNT_W'(DEPTH)))
        else $error("primitive FIFO overflow");
      assert (!(read_issue && count_q == '0))
        else $error("primitive FIFO underflow");
    end
  end

endmodule
