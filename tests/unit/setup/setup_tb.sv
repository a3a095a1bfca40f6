// ============================================================================
// setup_tb.sv
// Line setup testbench against the reference model
// ============================================================================

module setup_tb;
  import rast_pkg::*;

  localparam int MAX_LINES   = 1 << 17;
  localparam int RECORD_W    = $bits(line_t);
  localparam int LATENCY     = 17;
  localparam int IDLE_LIMIT  = 2000;

  // ==========================================================================
  // Stimulus and expected records
  // ==========================================================================

  logic [PRIM_W-1:0]          prims    [MAX_LINES];
  logic [527:0]               records  [MAX_LINES];
  logic [PROFILE_BITS-1:0]    profiles [PROFILES];

  int lines;
  int valid_pct;
  int ready_pct;
  int block_pct;
  int full_rate;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                        clk;
  logic                        rst_n;
  logic                        in_valid;
  logic                        in_ready;
  prim_t                       in_prim;
  logic                        prof_rd_en;
  logic [PROFILE_INDEX_W-1:0]  prof_rd_addr;
  logic [PROFILE_BITS-1:0]     prof_rd_data;
  logic                        prof_rd_block;
  logic                        prof_capture_pending;
  logic                        out_valid;
  logic                        out_ready;
  line_t                       out_line;

  rast_setup u_setup (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_prim              (in_prim),
    .prof_rd_en           (prof_rd_en),
    .prof_rd_addr         (prof_rd_addr),
    .prof_rd_data         (prof_rd_data),
    .prof_rd_block        (prof_rd_block),
    .prof_capture_pending (prof_capture_pending),
    .out_valid            (out_valid),
    .out_ready            (out_ready),
    .out_line             (out_line)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Profile store model
  // ==========================================================================

  // A commit raises the block, writes in a clock without a pending capture,
  // and drops the block after the write. The write leaves noise on the read
  // port, as a real macro may, so a late capture shows up as a mismatch.
  logic write_now;
  int   writes       = 0;
  int   block_clocks = 0;

  assign write_now = prof_rd_block && !prof_capture_pending && ($urandom_range(99) < 50);

  always @(posedge clk) begin
    if (!rst_n) begin
      prof_rd_block <= 1'b0;
    end else begin
      if (prof_rd_en) begin
        prof_rd_data <= profiles[prof_rd_addr];
      end
      if (write_now) begin
        for (int word = 0; word < PROFILE_BITS / 32; word++) begin
          prof_rd_data[32*word +: 32] <= $urandom;
        end
        writes        <= writes + 1;
        prof_rd_block <= 1'b0;
      end else if (!prof_rd_block && $urandom_range(99) < block_pct) begin
        prof_rd_block <= 1'b1;
      end
      if (prof_rd_block) begin
        block_clocks <= block_clocks + 1;
      end
    end
  end

  // ==========================================================================
  // Driver
  // ==========================================================================

  int sent = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      out_ready <= 1'b0;
    end else begin
      in_valid  <= (sent < lines) && (full_rate != 0 || $urandom_range(99) < valid_pct);
      out_ready <= full_rate != 0 || $urandom_range(99) < ready_pct;
    end
  end

  assign in_prim = prim_t'(prims[sent]);

  // ==========================================================================
  // Checker
  // ==========================================================================

  int     received     = 0;
  int     errors       = 0;
  int     cycle        = 0;
  int     idle         = 0;
  int     first_accept = 0;
  int     first_output = 0;
  int     last_output  = 0;
  logic   held = 1'b0;
  line_t  held_line;
  line_t  expected;

  task automatic report_fields(input line_t want, input line_t got);
    $display("  field        expected                         got");
    $display("  line_id      %0d %0d", want.line_id, got.line_id);
    $display("  empty/swap   %0d/%0d %0d/%0d", want.empty, want.swap, got.empty, got.swap);
    $display("  col_first    %0d %0d", want.col_first, got.col_first);
    $display("  col_last     %0d %0d", want.col_last, got.col_last);
    $display("  row_centre   %0d %0d", want.row_centre, got.row_centre);
    $display("  perp         %0d %0d", want.perp, got.perp);
    $display("  axial        %0d %0d", want.axial, got.axial);
    $display("  unit_major   %0d %0d", want.unit_major, got.unit_major);
    $display("  unit_minor   %0d %0d", want.unit_minor, got.unit_minor);
    $display("  band         %0d %0d", want.band, got.band);
    $display("  ux           %0d %0d", want.operands.ux, got.operands.ux);
    $display("  uy           %0d %0d", want.operands.uy, got.operands.uy);
    $display("  half_width   %0d %0d", want.operands.half_width, got.operands.half_width);
    $display("  length       %0d %0d", want.operands.length, got.operands.length);
    $display("  profile      %0d", want.operands.profile != got.operands.profile);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      assert (!(prof_rd_en && prof_rd_block))
        else begin
          $display("ERROR cycle %0d: profile read while blocked", cycle);
          errors++;
        end

      if (held) begin
        assert (out_valid && out_line == held_line)
          else begin
            $display("ERROR cycle %0d: line changed or withdrawn while held", cycle);
            errors++;
          end
      end
      held      <= out_valid && !out_ready;
      held_line <= out_line;

      if (in_valid && in_ready) begin
        if (sent == 0) begin
          first_accept = cycle;
        end
        sent <= sent + 1;
      end

      if (out_valid && out_ready) begin
        if (received == 0) begin
          first_output = cycle;
        end
        last_output = cycle;
        expected = line_t'(records[received][RECORD_W-1:0]);
        if (received >= lines || out_line != expected) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR cycle %0d: line %0d differs", cycle, received);
            report_fields(expected, out_line);
          end
        end
        received <= received + 1;
        idle     <= 0;
      end else begin
        idle <= idle + 1;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string prims_file;
    string profiles_file;
    string records_file;
    int    end_errors;

    if (!$value$plusargs("prims=%s", prims_file) ||
        !$value$plusargs("profiles=%s", profiles_file) ||
        !$value$plusargs("records=%s", records_file) ||
        !$value$plusargs("lines=%d", lines)) begin
      $display("FAIL: +prims, +profiles, +records and +lines are required");
      $finish;
    end
    if (!$value$plusargs("valid_pct=%d", valid_pct)) valid_pct = 90;
    if (!$value$plusargs("ready_pct=%d", ready_pct)) ready_pct = 70;
    if (!$value$plusargs("block_pct=%d", block_pct)) block_pct = 5;
    if (!$value$plusargs("full_rate=%d", full_rate)) full_rate = 0;
    if (full_rate != 0) block_pct = 0;

    $readmemh(prims_file, prims, 0, lines - 1);
    $readmemh(records_file, records, 0, lines - 1);
    $readmemh(profiles_file, profiles);

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    while (received < lines && idle < IDLE_LIMIT) begin
      @(posedge clk);
    end
    repeat (LATENCY + 4) @(posedge clk);

    end_errors = errors;
    $display("lines %0d, clocks %0d, profile writes %0d, blocked clocks %0d",
             received, cycle, writes, block_clocks);
    if (received != lines) begin
      $display("ERROR: %0d of %0d lines received", received, lines);
      end_errors++;
    end
    if (full_rate != 0) begin
      $display("latency %0d clocks, %0d lines in %0d clocks",
               first_output - first_accept, lines, last_output - first_output + 1);
      if (first_output - first_accept != LATENCY) begin
        $display("ERROR: latency is not %0d clocks", LATENCY);
        end_errors++;
      end
      if (last_output - first_output + 1 != lines) begin
        $display("ERROR: lines did not leave one per clock");
        end_errors++;
      end
    end
    if (end_errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", end_errors);
    end
    $finish;
  end

endmodule
