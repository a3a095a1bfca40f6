// ============================================================================
// rast_return_path_tb.sv
// Self-checking testbench for the coverage return path
// ============================================================================

module rast_return_path_tb;

  import rast_pkg::*;

  localparam int PIXEL_W = TILES * COVERAGE_W;
  localparam int ORIGINS_W = TILES * ORIGIN_W;

  logic clk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = !clk;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_pin;
  end

  // ==========================================================================
  // Walker stand-in
  // ==========================================================================

  logic                  beat_valid_q = 1'b0;
  logic [ORIGINS_W-1:0]  beat_origin_q = '0;
  logic [TILES-1:0]      beat_mask_q = '0;
  logic [LINE_ID_W-1:0]  beat_line_id_q = '0;
  logic                  beat_last_q = 1'b0;
  logic [COVERAGE_W-1:0] beat_coverage_q [TILES];

  logic [TILES-1:0] stall_tile;
  logic             stall_walker;
  logic             almost_full;

  // ==========================================================================
  // Tiles
  // ==========================================================================

  logic [TILES-1:0]      px_valid;
  logic [TILES-1:0][COVERAGE_W-1:0] px_coverage;

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    rast_tile_stand_in u_tile (
      .clk         (clk),
      .rst_n       (rst_n),
      .stall       (stall_tile[tile]),
      .scan_en     (scan_en),
      .st_valid    (beat_valid_q && beat_mask_q[tile]),
      .st_coverage (beat_coverage_q[tile]),
      .px_valid    (px_valid[tile]),
      .px_coverage (px_coverage[tile])
    );
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                  sb_valid;
  logic [ORIGINS_W-1:0]  sb_origin;
  logic [TILES-1:0]      sb_mask;
  logic [LINE_ID_W-1:0]  sb_line_id;
  logic                  sb_last;
  logic                  wr_en;
  logic [COV_WORD_W-1:0] wr_data;
  logic                  read_request;
  logic                  read_issue;
  logic                  read_valid;
  logic [COV_WORD_W-1:0] read_data;
  logic [PIXEL_W-1:0]    cov_pixel;
  logic [ORIGINS_W-1:0]  cov_origin;
  logic [TILES-1:0]      cov_mask;
  logic [LINE_ID_W-1:0]  cov_line_id;
  logic                  cov_last;
  logic                  cov_valid;
  logic                  cov_ready = 1'b0;

  rast_stall u_stall (
    .clk          (clk),
    .rst_n        (rst_n),
    .almost_full  (almost_full),
    .stall_tile   (stall_tile),
    .stall_walker (stall_walker)
  );

  rast_sideband u_sideband (
    .clk          (clk),
    .rst_n        (rst_n),
    .stall        (stall_walker),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid_q),
    .beat_origin  (beat_origin_q),
    .beat_mask    (beat_mask_q),
    .beat_line_id (beat_line_id_q),
    .beat_last    (beat_last_q),
    .out_valid    (sb_valid),
    .out_origin   (sb_origin),
    .out_mask     (sb_mask),
    .out_line_id  (sb_line_id),
    .out_last     (sb_last)
  );

  rast_collector u_collector (
    .clk         (clk),
    .rst_n       (rst_n),
    .stall       (stall_walker),
    .px_valid    (px_valid),
    .px_coverage (px_coverage),
    .sb_valid    (sb_valid),
    .sb_origin   (sb_origin),
    .sb_mask     (sb_mask),
    .sb_line_id  (sb_line_id),
    .sb_last     (sb_last),
    .wr_en       (wr_en),
    .wr_data     (wr_data)
  );

  rast_cov_fifo u_cov_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .wr_en        (wr_en),
    .wr_data      (wr_data),
    .almost_full  (almost_full),
    .read_request (read_request),
    .read_issue   (read_issue),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  rast_out_queue u_out_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_n_pin    (rst_n_pin),
    .scan_en      (scan_en),
    .read_request (read_request),
    .read_issue   (read_issue),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .cov_pixel    (cov_pixel),
    .cov_origin   (cov_origin),
    .cov_mask     (cov_mask),
    .cov_line_id  (cov_line_id),
    .cov_last     (cov_last),
    .cov_valid    (cov_valid),
    .cov_ready    (cov_ready)
  );

  // ==========================================================================
  // Stimulus settings
  // ==========================================================================

  int unsigned beat_percent = 0;
  int unsigned ready_percent = 0;
  int unsigned stretch_rate = 0;      // long low stretches per 10,000 cycles
  int unsigned stretch_left = 0;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct packed {
    logic [PIXEL_W-1:0]   pixel;
    logic [ORIGINS_W-1:0] origin;
    logic [TILES-1:0]     mask;
    logic [LINE_ID_W-1:0] line_id;
    logic                 last;
  } word_t;

  word_t       expected [$];
  word_t       received;
  word_t       beat_word;
  int          errors = 0;
  bit          finished = 1'b0;
  int unsigned cycle = 0;
  int unsigned words_sent = 0;
  int unsigned words_received = 0;
  int unsigned window_words = 0;
  int unsigned stall_cycles = 0;
  int unsigned window_stalls = 0;
  int unsigned ready_low_cycles = 0;
  int unsigned ready_cycles = 0;
  int unsigned count_seen = 0;
  int unsigned resets = 0;

  always_comb begin
    beat_word.origin  = beat_origin_q;
    beat_word.mask    = beat_mask_q;
    beat_word.line_id = beat_line_id_q;
    beat_word.last    = beat_last_q;
    for (int tile = 0; tile < TILES; tile++) begin
      beat_word.pixel[tile*COVERAGE_W +: COVERAGE_W] = beat_mask_q[tile] ? beat_coverage_q[tile] : '0;
    end
  end

  assign received = {cov_pixel, cov_origin, cov_mask, cov_line_id, cov_last};

  always @(posedge clk) begin
    cycle++;

    // Port checks before the edge
    if (!rst_n_pin && cov_valid) begin
      errors++;
      $display("ERROR cycle %0d: cov_valid high during reset", cycle);
    end
    if (stall_walker) begin
      stall_cycles++;
      window_stalls++;
    end
    if (32'(u_cov_fifo.count_q) > count_seen) begin
      count_seen = 32'(u_cov_fifo.count_q);
    end
    if (rst_n_pin) begin
      ready_cycles++;
      if (!cov_ready) begin
        ready_low_cycles++;
      end
    end

    // Coverage handshake
    if (cov_valid && cov_ready) begin
      words_received++;
      window_words++;
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR cycle %0d: word for line %0d delivered, none expected", cycle, cov_line_id);
      end else begin
        if (received != expected[0]) begin
          errors++;
          $display("ERROR cycle %0d: word mismatch, line %0d mask %b, expected line %0d mask %b",
                   cycle, cov_line_id, cov_mask, expected[0].line_id, expected[0].mask);
        end
        void'(expected.pop_front());
      end
    end

    // A beat counts once it leaves the walker into the tiles
    if (!rst_n_pin) begin
      expected.delete();
    end else if (rst_n && !stall_walker && beat_valid_q) begin
      expected.push_back(beat_word);
      words_sent++;
    end

    // Walker stand-in
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else if (!stall_walker) begin
      next_beat();
    end

    // ROP ready
    if (stretch_left != 0) begin
      stretch_left--;
      cov_ready <= 1'b0;
    end else if ($urandom_range(9999) < stretch_rate) begin
      stretch_left = $urandom_range(400, 50);
      cov_ready <= 1'b0;
    end else begin
      cov_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  int unsigned stamps;

  task automatic next_beat();
    beat_valid_q <= ($urandom_range(99) < beat_percent);
    stamps = ($urandom_range(9) < 6) ? TILES : $urandom_range(TILES);
    beat_mask_q <= TILES'((1 << stamps) - 1);
    beat_last_q <= stamps == 0 || $urandom_range(4) == 0;
    if (beat_valid_q && beat_last_q) begin
      beat_line_id_q <= beat_line_id_q + 1'b1;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      beat_origin_q[tile*ORIGIN_W +: ORIGIN_W] <= (tile < stamps) ? ORIGIN_W'($urandom()) : '0;
      beat_coverage_q[tile] <= $urandom();
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run(input int unsigned cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic reset_pulse(input int unsigned length);
    rst_n_pin <= 1'b0;
    resets++;
    run(length);
    rst_n_pin <= 1'b1;
  endtask

  initial begin
    run(10);
    rst_n_pin <= 1'b1;
    run(5);

    // Streaming with cov_ready high
    beat_percent = 100;
    ready_percent = 100;
    run(100);
    window_words = 0;
    window_stalls = 0;
    run(2000);
    $display("streaming: %0d words in 2000 cycles, %0d stall cycles", window_words, window_stalls);
    check(window_words == 2000, "less than one word per clock with cov_ready high");
    check(window_stalls == 0, "stall with cov_ready high");

    // Fill to the threshold, then release with a full FIFO
    ready_percent = 0;
    run(600);
    $display("full: occupancy %0d, stall %0b", u_cov_fifo.count_q, stall_walker);
    check(count_seen == 128, "coverage FIFO did not reach 128 words");
    check(stall_walker, "no stall with the FIFO full");
    ready_percent = 100;
    run(1);
    window_words = 0;
    run(1000);
    $display("release: %0d words in 1000 cycles", window_words);
    check(window_words == 1000, "less than one word per clock after a full FIFO");

    // Drain
    beat_percent = 0;
    run(300);
    check(expected.size() == 0, "words left after draining");
    check(!cov_valid, "cov_valid high when empty");

    // Random backpressure, 30% low with long stretches
    beat_percent = 90;
    ready_percent = 72;
    stretch_rate = 3;
    ready_cycles = 0;
    ready_low_cycles = 0;
    stall_cycles = 0;
    run(40000);
    $display("backpressure: cov_ready low %0d of %0d cycles, %0d stall cycles",
             ready_low_cycles, ready_cycles, stall_cycles);
    check(ready_low_cycles * 100 >= ready_cycles * 28, "cov_ready low on less than 28% of cycles");
    check(stall_cycles != 0, "backpressure run never stalled");

    // Reset with cov_ready held low before, during and after
    stretch_rate = 0;
    stretch_left = 0;
    ready_percent = 0;
    beat_percent = 100;
    run(400);
    check(stall_walker, "no stall before the reset");
    beat_percent = 0;
    reset_pulse(8);
    for (int unsigned wait_cycle = 0; wait_cycle < 20; wait_cycle++) begin
      run(1);
      check(!cov_valid, "cov_valid high after a reset with cov_ready low");
    end
    check(u_cov_fifo.count_q == '0, "coverage FIFO not empty after reset");
    ready_percent = 100;
    beat_percent = 100;
    run(500);

    // Reset in mid-traffic, each followed by a beat at once
    stretch_rate = 10;
    for (int unsigned trial = 0; trial < 60; trial++) begin
      beat_percent = $urandom_range(100, 30);
      ready_percent = $urandom_range(100, 30);
      run($urandom_range(600, 1));
      reset_pulse(8);
      beat_percent = 100;
      run($urandom_range(400, 50));
    end

    // Final drain
    stretch_rate = 0;
    stretch_left = 0;
    ready_percent = 100;
    beat_percent = 0;
    run(500);
    check(expected.size() == 0, "words left at the end");

    $display("%0d words sent, %0d received, %0d resets, peak occupancy %0d, %0d errors",
             words_sent, words_received, resets, count_seen, errors);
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
