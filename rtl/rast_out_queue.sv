// ============================================================================
// rast_out_queue.sv
// Registered coverage output queue with read credits
// ============================================================================

module rast_out_queue
  import rast_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_n_pin,
  input  logic                        scan_en,

  input  logic                        read_request,
  output logic                        read_issue,
  input  logic                        read_valid,
  input  logic [COV_WORD_W-1:0]       read_data,

  output logic [TILES*COVERAGE_W-1:0] cov_pixel,
  output logic [TILES*ORIGIN_W-1:0]   cov_origin,
  output logic [TILES-1:0]            cov_mask,
  output logic [LINE_ID_W-1:0]        cov_line_id,
  output logic                        cov_last,
  output logic                        cov_valid,
  input  logic                        cov_ready
);

  localparam int PIXEL_LSB   = 0;
  localparam int ORIGIN_LSB  = PIXEL_LSB + TILES * COVERAGE_W;
  localparam int MASK_LSB    = ORIGIN_LSB + TILES * ORIGIN_W;
  localparam int LINE_ID_LSB = MASK_LSB + TILES;
  localparam int LAST_BIT    = LINE_ID_LSB + LINE_ID_W;

  // A read issued in cycle k reaches a buffer place at edge k+3 and is shown
  // at the port from then on, so its place is claimed for the cycles k+1 to
  // k+3 at the least. Four places keep one read per clock going.
  localparam int PLACES      = 4;
  localparam int PLACE_W     = 2;
  localparam int POINTER_W   = PLACE_W + 1;

  // The port word is read through copies of the one-hot read select, each
  // driving one slice of the word
  localparam int SLICES      = 8;
  localparam int SLICE_W     = (COV_WORD_W + SLICES - 1) / SLICES;

  // ==========================================================================
  // Read credits
  // ==========================================================================

  logic [POINTER_W-1:0] issue_count_q;
  logic [POINTER_W-1:0] buffer_write_pointer_q;
  logic [POINTER_W-1:0] buffer_read_pointer_q;
  logic [POINTER_W-1:0] places_claimed;
  logic [POINTER_W-1:0] places_filled;
  logic [POINTER_W-1:0] places_filled_next;
  logic                 buffer_not_empty_q;
  logic                 word_taken;

  // Reads in flight and words in the buffer, from registers only
  assign places_claimed   = issue_count_q - buffer_read_pointer_q;
  assign places_filled    = buffer_write_pointer_q - buffer_read_pointer_q;
  assign read_issue       = read_request && places_claimed != POINTER_W'(PLACES);
  assign word_taken       = cov_ready && buffer_not_empty_q;

  // The buffer's fill after this edge. cov_valid is a register of its own:
  // decoded from the pointers it missed the port's 450 ps output budget by
  // 30.9 ps at SS (run r35).
  assign places_filled_next = places_filled + POINTER_W'(read_valid) - POINTER_W'(word_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_count_q          <= '0;
      buffer_write_pointer_q <= '0;
      buffer_read_pointer_q  <= '0;
      buffer_not_empty_q     <= 1'b0;
    end else begin
      issue_count_q          <= issue_count_q + POINTER_W'(read_issue);
      buffer_write_pointer_q <= buffer_write_pointer_q + POINTER_W'(read_valid);
      buffer_read_pointer_q  <= buffer_read_pointer_q + POINTER_W'(word_taken);
      buffer_not_empty_q     <= places_filled_next != '0;
    end
  end

  // ==========================================================================
  // Buffer places
  // ==========================================================================

  logic [COV_WORD_W-1:0] place_word [PLACES];

  for (genvar place = 0; place < PLACES; place++) begin : gen_place
    logic place_enable;
    logic place_clk;

    assign place_enable = read_valid && buffer_write_pointer_q[PLACE_W-1:0] == PLACE_W'(place);

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (place_enable),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    logic [COV_WORD_W-1:0] word_q;

    always_ff @(posedge place_clk) begin
      word_q <= read_data;
    end

    assign place_word[place] = word_q;
  end

  // ==========================================================================
  // Read select
  // ==========================================================================

  // cov_ready reaches only the read pointer and these selects. A head
  // register loaded under cov_ready needed it at 471 data selects or at the
  // head's clock gate, and missed the port's 450 ps input budget by 121 to
  // 132 ps at SS (runs r31 and r33). The copies are kept so that synthesis
  // does not merge them back into one register.
  logic [COV_WORD_W-1:0] head_word;

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    localparam int LSB   = slice * SLICE_W;
    localparam int WIDTH = (LSB + SLICE_W <= COV_WORD_W) ? SLICE_W : COV_WORD_W - LSB;

    (* keep *)
    logic [PLACES-1:0] read_select_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select_q <= PLACES'(1);
      end else if (word_taken) begin
        read_select_q <= {read_select_q[PLACES-2:0], read_select_q[PLACES-1]};
      end
    end

    always_comb begin
      head_word[LSB +: WIDTH] = '0;
      for (int place = 0; place < PLACES; place++) begin
        if (read_select_q[place]) begin
          head_word[LSB +: WIDTH] = head_word[LSB +: WIDTH] | place_word[place][LSB +: WIDTH];
        end
      end
    end
  end

  // ==========================================================================
  // Coverage port
  // ==========================================================================

  assign cov_pixel   = head_word[PIXEL_LSB +: TILES*COVERAGE_W];
  assign cov_origin  = head_word[ORIGIN_LSB +: TILES*ORIGIN_W];
  assign cov_mask    = head_word[MASK_LSB +: TILES];
  assign cov_line_id = head_word[LINE_ID_LSB +: LINE_ID_W];
  assign cov_last    = head_word[LAST_BIT];
  assign cov_valid   = buffer_not_empty_q && rst_n_pin;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Unreset copies of the last edge, because Icarus has no $past
  logic rst_n_last_q;
  logic cov_ready_last_q;

  // The FIFO must be read in every cycle in which it holds a word and
  // cov_ready was high in the cycle before.
  // The checks judge no state before the first reset
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && rst_n && rst_n_last_q) begin
      assert (!(read_valid && places_filled == POINTER_W'(PLACES)))
        else $error("output queue overflow");
      assert (!(read_request && cov_ready_last_q && !read_issue))
        else $error("coverage FIFO not read after a cycle with cov_ready high");
      assert (buffer_not_empty_q == (places_filled != '0))
        else $error("registered not-empty flag differs from the pointers");
    end
    rst_n_last_q     <= rst_n;
    cov_ready_last_q <= cov_ready;
  end

endmodule
