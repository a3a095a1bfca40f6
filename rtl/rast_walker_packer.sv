// ============================================================================
// rast_walker_packer.sv
// Beat packer across column boundaries
// ============================================================================

module rast_walker_packer
  import rast_pkg::*;
#(
  parameter int LINE_DEPTH   = 4,
  parameter int COLUMN_DEPTH = 4,
  parameter int COUNT_W      = 6
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    stall,
  input  logic                                    scan_en,

  input  logic                                    push_valid,
  input  logic [COUNT_W-1:0]                      entry_count [COLUMN_DEPTH],
  input  logic                                    entry_last [COLUMN_DEPTH],

  output logic [1:0]                              pop_count,
  output logic                                    count_write,
  output logic [COLUMN_DEPTH-1:0]                 count_entry,
  output logic [COUNT_W-1:0]                      count_value,

  output logic                                    plan_valid,
  output logic                                    plan_last,
  output logic [TILES-1:0]                        plan_mask,
  output logic [$clog2(LINE_DEPTH)-1:0]           plan_line,
  output logic                                    plan_load_operands,
  output logic [TILES-1:0][COLUMN_DEPTH-1:0]      plan_slot_entry,
  output logic [TILES-1:0][2:0]                   plan_slot_step,
  output logic                                    plan_partial,
  output logic [COLUMN_DEPTH-1:0]                 plan_partial_entry,
  output logic [3:0]                              plan_partial_take
);

  localparam int LINE_POINTER_W = $clog2(LINE_DEPTH);
  localparam int POINTER_W      = $clog2(COLUMN_DEPTH);
  localparam int WINDOW         = 3;

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic control_clk;
  logic plan_clk;
  logic issue;

  rast_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!stall || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  rast_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (!stall && issue),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  // ==========================================================================
  // Column window
  // ==========================================================================

  logic [POINTER_W-1:0]      head;
  logic [POINTER_W:0]        occupancy;
  logic [LINE_POINTER_W-1:0] line;
  logic                      operands_loaded;

  logic [POINTER_W-1:0]      window_entry [WINDOW];
  logic [COUNT_W-1:0]        window_count [WINDOW];
  logic                      window_last [WINDOW];
  logic                      window_present [WINDOW];
  logic [COUNT_W:0]          count_01;
  logic [COUNT_W+1:0]        count_012;

  always_comb begin
    for (int column = 0; column < WINDOW; column++) begin
      window_entry[column]   = head + POINTER_W'(column);
      window_count[column]   = entry_count[window_entry[column]];
      window_last[column]    = entry_last[window_entry[column]];
      window_present[column] = occupancy > (POINTER_W + 1)'(column);
    end
  end

  assign count_01  = window_count[0] + window_count[1];
  assign count_012 = count_01 + (COUNT_W + 1)'(window_count[2]);

  // ==========================================================================
  // Beat decision
  // ==========================================================================

  // A beat is decided only when every column that it reaches is in the
  // window, so the packing never depends on how far ahead the generator is.
  logic                      ready;
  logic [3:0]                taken;
  logic [1:0]                pops;
  logic                      last;
  logic [1:0]                segments;
  logic [3:0]                start_1;
  logic [3:0]                start_2;
  logic                      partial;
  logic [1:0]                partial_segment;
  logic [3:0]                partial_take;

  always_comb begin
    ready           = 1'b0;
    taken           = '0;
    pops            = '0;
    last            = 1'b0;
    segments        = 2'd1;
    start_1         = '0;
    start_2         = '0;
    partial         = 1'b0;
    partial_segment = '0;
    partial_take    = '0;

    if (window_present[0]) begin
      if (window_count[0] >= COUNT_W'(TILES)) begin
        ready = 1'b1;
        taken = 4'(TILES);

        if (window_count[0] == COUNT_W'(TILES)) begin
          pops = 2'd1;
          last = window_last[0];
        end else begin
          partial      = 1'b1;
          partial_take = 4'(TILES);
        end
      end else if (window_last[0]) begin
        ready = 1'b1;
        taken = 4'(window_count[0]);
        pops  = 2'd1;
        last  = 1'b1;
      end else if (window_present[1]) begin
        segments = 2'd2;
        start_1  = 4'(window_count[0]);

        if (count_01 >= (COUNT_W + 1)'(TILES)) begin
          ready = 1'b1;
          taken = 4'(TILES);

          if (count_01 == (COUNT_W + 1)'(TILES)) begin
            pops = 2'd2;
            last = window_last[1];
          end else begin
            pops            = 2'd1;
            partial         = 1'b1;
            partial_segment = 2'd1;
            partial_take    = 4'(TILES) - start_1;
          end
        end else if (window_last[1]) begin
          ready = 1'b1;
          taken = 4'(count_01);
          pops  = 2'd2;
          last  = 1'b1;
        end else if (window_present[2]) begin
          ready    = 1'b1;
          segments = 2'd3;
          start_2  = 4'(count_01);

          if (count_012 >= (COUNT_W + 2)'(TILES)) begin
            taken = 4'(TILES);

            if (count_012 == (COUNT_W + 2)'(TILES)) begin
              pops = 2'd3;
              last = window_last[2];
            end else begin
              pops            = 2'd2;
              partial         = 1'b1;
              partial_segment = 2'd2;
              partial_take    = 4'(TILES) - start_2;
            end
          end else begin
            taken = 4'(count_012);
            pops  = 2'd3;
            last  = window_last[2];
          end
        end
      end
    end
  end

  // Beats with no stamp are dropped unless they end the line
  assign issue = ready && (taken != '0 || last);

  // ==========================================================================
  // Slot assignment
  // ==========================================================================

  logic [TILES-1:0][COLUMN_DEPTH-1:0] slot_entry;
  logic [TILES-1:0][2:0]              slot_step;
  logic [TILES-1:0]                   mask;

  always_comb begin
    for (int slot = 0; slot < TILES; slot++) begin
      logic [1:0] segment;
      logic [3:0] start;

      segment = 2'd0;
      start   = '0;

      if (segments >= 2'd2 && 4'(slot) >= start_1) begin
        segment = 2'd1;
        start   = start_1;
      end

      if (segments == 2'd3 && 4'(slot) >= start_2) begin
        segment = 2'd2;
        start   = start_2;
      end

      slot_entry[slot] = COLUMN_DEPTH'(1) << window_entry[segment];
      slot_step[slot]  = 3'(4'(slot) - start);
      mask[slot]       = 4'(slot) < taken;
    end
  end

  // ==========================================================================
  // Partial column rewrite
  // ==========================================================================

  assign pop_count   = ready ? pops : 2'd0;
  assign count_write = ready && partial;
  assign count_entry = COLUMN_DEPTH'(1) << window_entry[partial_segment];
  assign count_value = window_count[partial_segment] - COUNT_W'(partial_take);

  // ==========================================================================
  // State and plan
  // ==========================================================================

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      head            <= '0;
      occupancy       <= '0;
      line            <= '0;
      operands_loaded <= 1'b0;
      plan_valid      <= 1'b0;
    end else begin
      head       <= head + POINTER_W'(pop_count);
      occupancy  <= occupancy + (POINTER_W + 1)'(push_valid) - (POINTER_W + 1)'(pop_count);
      plan_valid <= issue;

      if (ready && last) begin
        line            <= line + 1'b1;
        operands_loaded <= 1'b0;
      end else if (ready && taken != '0) begin
        operands_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge plan_clk) begin
    plan_last          <= last;
    plan_mask          <= mask;
    plan_line          <= line;
    plan_load_operands <= taken != '0 && !operands_loaded;
    plan_slot_entry    <= slot_entry;
    plan_slot_step     <= slot_step;
    plan_partial       <= partial;
    plan_partial_entry <= count_entry;
    plan_partial_take  <= partial_take;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && !stall) begin
      assert (occupancy <= (POINTER_W + 1)'(COLUMN_DEPTH))
        else $error("column queue overflow");
      assert ((POINTER_W + 1)'(pop_count) <= occupancy)
        else $error("packer pops more columns than present");
      assert (taken <= 4'(TILES))
        else $error("beat holds more than eight stamps");
      assert (!partial || taken == 4'(TILES))
        else $error("column left partly used by a short beat");
      assert (!(partial && last))
        else $error("last beat leaves a column partly used");
    end
  end

endmodule
