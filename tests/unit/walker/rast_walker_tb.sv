// ============================================================================
// rast_walker_tb.sv
// Walker unit testbench against reference model beats
// ============================================================================

module rast_walker_tb;
  import rast_pkg::*;

  localparam int MAX_LINES   = 8192;
  localparam int MAX_BEATS   = 1 << 19;
  localparam int BEAT_W      = 16 + 1 + 1 + TILES + LINE_ID_W + TILES * ORIGIN_W
                             + TILES * ST_PERP_W + TILES * ST_AXIAL_W;
  localparam int LINE_W      = $bits(line_t);

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                               clk;
  logic                               rst_n;
  logic                               stall;
  logic                               in_valid;
  logic                               in_ready;
  line_t                              in_line;
  operands_t                          op;
  logic [TILES-1:0]                   st_valid;
  logic [TILES-1:0][ST_PERP_W-1:0]    st_perp;
  logic [TILES-1:0][ST_AXIAL_W-1:0]   st_axial;
  logic                               beat_valid;
  logic [TILES*ORIGIN_W-1:0]          beat_origin;
  logic [TILES-1:0]                   beat_mask;
  logic [LINE_ID_W-1:0]               beat_line_id;
  logic                               beat_last;

  rast_walker u_walker (
    .clk          (clk),
    .rst_n        (rst_n),
    .stall        (stall),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_line      (in_line),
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

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ==========================================================================
  // Vectors and settings
  // ==========================================================================

  logic [LINE_W-1:0]  line_memory [MAX_LINES];
  logic [BEAT_W-1:0]  beat_memory [MAX_BEATS];
  int                 line_total;
  int                 beat_total;
  int                 stamp_total;
  int                 decision_total;
  int                 stall_percent;
  int                 gap_percent;
  int                 burst_percent;
  int                 seed;
  int                 bubble_limit;
  int                 reset_cycle;
  string              vector_dir;

  initial begin
    int counts_file;

    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = ".";
    if (!$value$plusargs("stall_pct=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("gap_pct=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("burst_pct=%d", burst_percent)) burst_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_bubbles=%d", bubble_limit)) bubble_limit = -1;
    if (!$value$plusargs("reset_at=%d", reset_cycle)) reset_cycle = -1;

    line_total  = 0;
    beat_total  = 0;
    counts_file = $fopen({vector_dir, "/counts.txt"}, "r");
    if (counts_file == 0 || $fscanf(counts_file, "%d %d %d %d", line_total, beat_total,
                                    stamp_total, decision_total) != 4) begin
      $display("FAIL rast_walker cannot read %s/counts.txt", vector_dir);
      $finish;
    end
    $fclose(counts_file);

    $readmemh({vector_dir, "/lines.hex"}, line_memory, 0, line_total - 1);
    $readmemh({vector_dir, "/beats.hex"}, beat_memory, 0, beat_total - 1);
  end

  // ==========================================================================
  // Stimulus and checking
  // ==========================================================================

  int     errors;
  int     cycle;
  int     line_index;
  int     beat_index;
  int     stamps_seen;
  int     first_beat_cycle;
  int     last_beat_cycle;
  int     stall_cycles;
  int     burst_left;
  int     bubbles;
  logic   accepted;

  task automatic check_beat(input logic [BEAT_W-1:0] expected);
    logic [15:0]                  expected_line;
    logic                         expected_load;
    logic                         expected_last;
    logic [TILES-1:0]             expected_mask;
    logic [LINE_ID_W-1:0]         expected_line_id;
    logic [TILES*ORIGIN_W-1:0]    expected_origin;
    logic [TILES*ST_PERP_W-1:0]   expected_perp;
    logic [TILES*ST_AXIAL_W-1:0]  expected_axial;
    line_t                        record;
    logic                         bad;

    {expected_line, expected_load, expected_last, expected_mask, expected_line_id,
     expected_origin, expected_perp, expected_axial} = expected;
    record = line_memory[int'(expected_line)];
    bad    = 1'b0;

    if (beat_mask !== expected_mask || st_valid !== expected_mask) bad = 1'b1;
    if (beat_last !== expected_last) bad = 1'b1;
    if (beat_line_id !== expected_line_id) bad = 1'b1;
    if (beat_origin !== expected_origin) bad = 1'b1;

    for (int slot = 0; slot < TILES; slot++) begin
      if (expected_mask[slot]) begin
        if (st_perp[slot] !== expected_perp[slot*ST_PERP_W +: ST_PERP_W]) bad = 1'b1;
        if (st_axial[slot] !== expected_axial[slot*ST_AXIAL_W +: ST_AXIAL_W]) bad = 1'b1;
      end
    end

    if (expected_load && op !== record.operands) bad = 1'b1;

    if (bad) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH beat %0d (line %0d) at cycle %0d", beat_index, expected_line, cycle);
        $display("  mask %b/%b last %b/%b line_id %0d/%0d", beat_mask, expected_mask,
                 beat_last, expected_last, beat_line_id, expected_line_id);
        for (int slot = 0; slot < TILES; slot++) begin
          $display("  slot %0d origin %h/%h perp %h/%h axial %h/%h", slot,
                   beat_origin[slot*ORIGIN_W +: ORIGIN_W],
                   expected_origin[slot*ORIGIN_W +: ORIGIN_W],
                   st_perp[slot], expected_perp[slot*ST_PERP_W +: ST_PERP_W],
                   st_axial[slot], expected_axial[slot*ST_AXIAL_W +: ST_AXIAL_W]);
        end
        if (expected_load && op !== record.operands) $display("  operands differ");
      end
    end
  endtask

  initial begin
    errors           = 0;
    cycle            = 0;
    line_index       = 0;
    beat_index       = 0;
    stamps_seen      = 0;
    first_beat_cycle = -1;
    last_beat_cycle  = -1;
    stall_cycles     = 0;
    burst_left       = 0;
    accepted         = 1'b0;
    rst_n            = 1'b0;
    stall            = 1'b0;
    in_valid         = 1'b0;
    in_line          = '0;
    void'($urandom(seed));

    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    while (beat_index < beat_total && cycle < 50 * (decision_total + line_total) + 1000) begin
      @(negedge clk);
      cycle++;

      // Reset in mid-traffic, held through a stall, then a fresh start
      if (cycle == reset_cycle) begin
        rst_n    = 1'b0;
        stall    = 1'b1;
        in_valid = 1'b0;

        repeat (8) begin
          @(negedge clk);
          if (beat_valid || st_valid != '0 || in_ready) begin
            errors++;
            $display("MISMATCH walker active during reset at cycle %0d", cycle);
          end
        end

        rst_n            = 1'b1;
        stall            = 1'b0;
        line_index       = 0;
        beat_index       = 0;
        stamps_seen      = 0;
        first_beat_cycle = -1;
        burst_left       = 0;
        accepted         = 1'b0;
        $display("NOTE reset at cycle %0d, vectors restart", cycle);
      end

      // Line input
      if (accepted) line_index++;

      if (line_index < line_total && $urandom_range(99) >= gap_percent) begin
        in_valid = 1'b1;
        in_line  = line_memory[line_index];
      end else begin
        in_valid = 1'b0;
        in_line  = 'x;
      end

      accepted = in_valid && in_ready;

      // Stall for the coming edge
      if (burst_left > 0) begin
        burst_left--;
        stall = 1'b1;
      end else if ($urandom_range(99) < burst_percent) begin
        burst_left = $urandom_range(40, 5);
        stall      = 1'b1;
      end else begin
        stall = $urandom_range(99) < stall_percent;
      end

      if (stall) stall_cycles++;

      // Beat taken at the coming edge
      if (!stall && beat_valid) begin
        if (first_beat_cycle < 0) first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        check_beat(beat_memory[beat_index]);
        stamps_seen += $countones(beat_mask);
        beat_index++;
      end else if (!stall && st_valid != '0) begin
        errors++;
        $display("MISMATCH stamp valid without a beat at cycle %0d", cycle);
      end
    end

    // Nothing may follow the last expected beat
    repeat (50) begin
      @(negedge clk);
      stall = 1'b0;
      if (beat_valid) begin
        errors++;
        $display("MISMATCH extra beat after the last expected one");
      end
    end

    if (stamps_seen != stamp_total) begin
      errors++;
      $display("MISMATCH %0d stamps seen, %0d expected", stamps_seen, stamp_total);
    end

    if (beat_index != beat_total) begin
      errors++;
      $display("MISMATCH %0d of %0d beats seen before the timeout", beat_index, beat_total);
    end

    $display("FIGURE lines %0d beats %0d stamps %0d beat_decisions %0d", line_total,
             beat_index, stamps_seen, decision_total);
    $display("FIGURE cycles_first_to_last_beat %0d stall_cycles %0d",
             last_beat_cycle - first_beat_cycle + 1, stall_cycles);
    // Every beat decision costs one clock, issued or dropped, so any clock
    // beyond the decisions between the first and the last beat is a bubble.
    if (stall_percent == 0 && burst_percent == 0 && last_beat_cycle >= first_beat_cycle) begin
      bubbles = (last_beat_cycle - first_beat_cycle + 1) - decision_total;
      $display("FIGURE beats_per_clock %0.4f stamps_per_clock %0.4f bubbles %0d",
               real'(beat_index) / real'(last_beat_cycle - first_beat_cycle + 1),
               real'(stamps_seen) / real'(last_beat_cycle - first_beat_cycle + 1),
               bubbles);
      if (bubble_limit >= 0 && bubbles > bubble_limit) begin
        errors++;
        $display("MISMATCH %0d bubbles, at most %0d allowed", bubbles, bubble_limit);
      end
    end

    if (errors == 0) begin
      $display("PASS rast_walker %0d beats", beat_index);
    end else begin
      $display("FAIL rast_walker %0d errors", errors);
    end
    $finish;
  end

endmodule
