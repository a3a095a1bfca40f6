// ============================================================================
// tile_tb.sv
// Self-checking unit testbench of the sample tile
// ============================================================================

module tile_tb;

  import rast_pkg::*;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                          clk;
  logic                          rst_n;
  logic                          stall;
  logic [TILE_UNIT_W-1:0]        op_ux;
  logic [TILE_UNIT_W-1:0]        op_uy;
  logic [HALF_WIDTH_W-1:0]       op_half_width;
  logic [LENGTH_W-1:0]           op_length;
  logic [PROFILE_BITS-1:0]       op_profile;
  logic                          st_valid;
  logic [ST_PERP_W-1:0]          st_perp;
  logic [ST_AXIAL_W-1:0]         st_axial;
  logic                          px_valid;
  logic [COVERAGE_W-1:0]         px_coverage;
  logic [TILE_SCAN_CHAINS-1:0]   scan_out;

  rast_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .stall         (stall),
    .op_ux         (op_ux),
    .op_uy         (op_uy),
    .op_half_width (op_half_width),
    .op_length     (op_length),
    .op_profile    (op_profile),
    .st_valid      (st_valid),
    .st_perp       (st_perp),
    .st_axial      (st_axial),
    .px_valid      (px_valid),
    .px_coverage   (px_coverage),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #500 clk = ~clk;
  end

  // ==========================================================================
  // Reference pipeline
  // ==========================================================================

  // Expected coverage comes from the vector file, one value per clock for the
  // stamp on the pins. This model moves it through the seven stages.
  logic                   probe;
  logic [COVERAGE_W-1:0]  expected;

  logic                   model_reset_n;
  logic                   model_valid    [TILE_LATENCY];
  logic [COVERAGE_W-1:0]  model_coverage [TILE_LATENCY];
  logic                   hold_expected;
  logic                   probe_active;
  int                     probe_edges;

  initial begin
    model_reset_n = 1'b0;
    hold_expected = 1'b0;
    probe_active  = 1'b0;
    probe_edges   = 0;
    for (int stage = 0; stage < TILE_LATENCY; stage++) begin
      model_valid[stage]    = 1'b0;
      model_coverage[stage] = '0;
    end
  end

  always @(posedge clk) begin
    logic enable;
    enable        = !stall || !model_reset_n;
    hold_expected = stall && model_reset_n;
    if (probe_active) begin
      probe_edges = probe_edges + 1;
    end
    if (enable) begin
      for (int stage = TILE_LATENCY - 1; stage > 0; stage--) begin
        model_valid[stage]    = model_valid[stage-1] && model_reset_n;
        model_coverage[stage] = model_coverage[stage-1];
      end
      model_valid[0]    = st_valid && model_reset_n;
      model_coverage[0] = expected;
      if (probe && model_reset_n) begin
        probe_active = 1'b1;
        probe_edges  = 1;
      end
    end
    model_reset_n = rst_n;
  end

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  int errors;
  int checked_clocks;
  int valid_words;
  int held_clocks;
  int latency;

  task automatic report_error(string what);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR clock %0d: %s", checked_clocks, what);
    end
  endtask

  int   file;
  logic file_probe;
  logic file_rst_n;
  logic file_stall;
  logic file_valid;

  // A loop left by break loses its assignments in Verilator 5.046, so the
  // read loop below runs on the field count instead.
  task automatic read_record(output int fields);
    fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h\n",
                     file_probe, file_rst_n, file_stall, file_valid, st_perp, st_axial,
                     op_ux, op_uy, op_half_width, op_length, op_profile, expected);
  endtask

  initial begin
    int                     fields;
    string                  path;
    logic                   last_valid;
    logic [COVERAGE_W-1:0]  last_coverage;
    logic [COVERAGE_W-1:0]  want;

    errors         = 0;
    checked_clocks = 0;
    valid_words    = 0;
    held_clocks    = 0;
    latency        = -1;
    last_valid     = 1'b0;
    last_coverage  = '0;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tile_vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL tile_tb: cannot open %s", path);
      $finish;
    end

    rst_n    = 1'b0;
    stall    = 1'b0;
    st_valid = 1'b0;
    probe    = 1'b0;

    read_record(fields);
    while (fields == 12) begin
      probe    = file_probe;
      rst_n    = file_rst_n;
      stall    = file_stall;
      st_valid = file_valid;

      @(posedge clk);
      @(negedge clk);

      // Checks start once the power-up reset has reached the output stage.
      if (checked_clocks >= 3 || model_reset_n) begin
        want = model_valid[TILE_LATENCY-1] ? model_coverage[TILE_LATENCY-1] : '0;
        if (px_valid !== model_valid[TILE_LATENCY-1]) begin
          report_error($sformatf("px_valid %b, expected %b", px_valid, model_valid[TILE_LATENCY-1]));
        end
        if (px_coverage !== want) begin
          report_error($sformatf("px_coverage %h, expected %h", px_coverage, want));
        end
        if (hold_expected) begin
          held_clocks = held_clocks + 1;
          if (px_valid !== last_valid || px_coverage !== last_coverage) begin
            report_error("output word changed during a stall");
          end
        end
        if (px_valid === 1'b1) begin
          valid_words = valid_words + 1;
        end
        if (probe_active && px_valid === 1'b1) begin
          latency      = probe_edges;
          probe_active = 1'b0;
        end
      end

      last_valid     = px_valid;
      last_coverage  = px_coverage;
      checked_clocks = checked_clocks + 1;

      read_record(fields);
    end
    $fclose(file);

    $display("clocks %0d, valid words %0d, held clocks %0d, latency %0d",
             checked_clocks, valid_words, held_clocks, latency);
    if (latency != TILE_LATENCY) begin
      report_error($sformatf("latency %0d, expected %0d", latency, TILE_LATENCY));
    end
    if (checked_clocks < 1000 || valid_words == 0 || held_clocks == 0) begin
      report_error("too few clocks, words or stalls were checked");
    end

    if (errors == 0) begin
      $display("PASS tile_tb: %0d clocks, %0d words bit-exact, latency %0d",
               checked_clocks, valid_words, latency);
    end else begin
      $display("FAIL tile_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
