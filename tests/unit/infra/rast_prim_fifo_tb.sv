// ============================================================================
// rast_prim_fifo_tb.sv
// Self-checking testbench for the primitive FIFO
// ============================================================================

module rast_prim_fifo_tb;

  import rast_pkg::*;

  localparam int CAPACITY = 133;

  logic       clk = 1'b0;
  logic       rst_n_pin = 1'b0;
  logic       rst_n = 1'b0;
  logic       prim_valid = 1'b0;
  logic       prim_ready;
  prim_t      prim_data = '0;
  logic       out_valid;
  logic       out_ready = 1'b0;
  prim_t      out_data;
  logic [7:0] accepted_count;

  always #5 clk = !clk;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_pin;
  end

  rast_prim_fifo dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_n_pin      (rst_n_pin),
    .prim_valid     (prim_valid),
    .prim_ready     (prim_ready),
    .prim_data      (prim_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .accepted_count (accepted_count)
  );

  // ==========================================================================
  // Stimulus settings
  // ==========================================================================

  int unsigned valid_percent = 0;
  int unsigned ready_percent = 0;
  int unsigned stretch_percent = 0;
  int unsigned stretch_left = 0;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  prim_t       expected [$];
  int          errors = 0;
  bit          finished = 1'b0;
  int unsigned sequence_number = 0;
  int unsigned accepted_model = 0;
  int unsigned accepted_window = 0;
  int unsigned accepted_total = 0;
  int unsigned full_cycles = 0;
  int unsigned delivered_window = 0;
  int unsigned cycle = 0;

  function automatic prim_t next_line();
    prim_t line;
    line = {$urandom(), $urandom(), $urandom(), sequence_number};
    sequence_number++;
    return line;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Port checks before the edge
    if (!rst_n_pin && prim_ready) begin
      errors++;
      $display("ERROR cycle %0d: prim_ready high during reset", cycle);
    end
    if (accepted_count != 8'(accepted_model)) begin
      errors++;
      $display("ERROR cycle %0d: accepted_count %0d, expected %0d", cycle, accepted_count, 8'(accepted_model));
    end

    if (rst_n && !prim_ready && expected.size() >= CAPACITY) begin
      full_cycles++;
    end

    // Input handshake
    if (prim_valid && prim_ready) begin
      expected.push_back(prim_data);
      accepted_window++;
      accepted_total++;
    end

    // Output handshake
    if (rst_n && out_valid && out_ready) begin
      delivered_window++;
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR cycle %0d: line %h delivered, none expected", cycle, out_data);
      end else begin
        if (out_data != expected[0]) begin
          errors++;
          $display("ERROR cycle %0d: line %h delivered, %h expected", cycle, out_data, expected[0]);
        end
        void'(expected.pop_front());
      end
    end

    // Reset clears the FIFO and the count
    if (!rst_n) begin
      expected.delete();
      accepted_model = 0;
    end else if (prim_valid && prim_ready) begin
      accepted_model++;
    end

    // Next inputs
    if (!(prim_valid && !prim_ready)) begin
      prim_valid <= ($urandom_range(99) < valid_percent);
      prim_data  <= next_line();
    end
    if (stretch_left != 0) begin
      stretch_left--;
      out_ready <= 1'b0;
    end else if ($urandom_range(999) < stretch_percent) begin
      stretch_left = $urandom_range(300, 20);
      out_ready <= 1'b0;
    end else begin
      out_ready <= ($urandom_range(99) < ready_percent);
    end
  end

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
    run(length);
    rst_n_pin <= 1'b1;
  endtask

  initial begin
    run(10);
    rst_n_pin <= 1'b1;
    run(5);

    // Streaming at one line per clock
    valid_percent = 100;
    ready_percent = 100;
    run(20);
    accepted_window = 0;
    delivered_window = 0;
    run(500);
    $display("streaming: %0d accepted, %0d delivered in 500 cycles", accepted_window, delivered_window);
    check(accepted_window == 500, "input throughput below one line per clock");
    check(delivered_window == 500, "output throughput below one line per clock");

    // Full
    valid_percent = 0;
    run(20);
    check(expected.size() == 0, "lines left before the full test");
    ready_percent = 0;
    run(2);
    accepted_window = 0;
    valid_percent = 100;
    run(400);
    $display("full: %0d lines held, prim_ready %0b", accepted_window, prim_ready);
    check(accepted_window == CAPACITY, "capacity differs from 128 lines plus five places");
    check(!prim_ready, "prim_ready high while full");

    // Drain to empty
    valid_percent = 0;
    ready_percent = 100;
    run(200);
    check(expected.size() == 0, "lines left after draining");
    check(!out_valid, "out_valid high when empty");
    check(prim_ready, "prim_ready low when empty");

    // Random backpressure with long stretches
    valid_percent = 70;
    ready_percent = 60;
    stretch_percent = 4;
    run(20000);

    // Reset in mid-traffic, each followed by an access at once
    for (int unsigned trial = 0; trial < 40; trial++) begin
      valid_percent = $urandom_range(100, 30);
      ready_percent = $urandom_range(100, 20);
      run($urandom_range(400, 1));
      reset_pulse(8);
      valid_percent = 100;
      run(1);
      check(prim_valid, "no access offered after reset");
      run($urandom_range(300, 50));
    end

    // Reset held across a full FIFO
    valid_percent = 100;
    ready_percent = 0;
    stretch_percent = 0;
    run(300);
    reset_pulse(8);
    run(3);
    check(!out_valid, "out_valid high after reset");

    // Drain
    ready_percent = 100;
    run(100);
    valid_percent = 0;
    run(300);
    check(expected.size() == 0, "lines left at the end");

    $display("%0d lines accepted, %0d cycles full, %0d errors", accepted_total, full_cycles, errors);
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
