// ============================================================================
// rast_walker_packer.sv
// Beat packer across column boundaries
// ============================================================================

module rast_walker_packer
  import rast_pkg::*;
#(
  parameter int LINE_DEPTH = 4,
  parameter int COUNT_W    = 6,
  parameter int WINDOW     = 3
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    stall,
  input  logic                                    scan_en,

  input  logic [STAMP_COORD_W-1:0]                head_column,
  input  logic                                    window_present [WINDOW],
  input  logic [COUNT_W-1:0]                      window_count [WINDOW],
  input  logic                                    window_last [WINDOW],
  input  logic [STAMP_COORD_W-1:0]                window_first_row [WINDOW],
  input  logic signed [WALK_PERP_W-1:0]           window_perp [WINDOW],
  input  logic signed [WALK_AXIAL_W-1:0]          window_axial [WINDOW],

  output logic [1:0]                              pop_count,
  output logic                                    count_write,
  output logic [WINDOW-1:0]                       count_select,
  output logic [COUNT_W-1:0]                      count_value,

  output logic [LINE_DEPTH-1:0]                   beat_select,

  output logic                                    issue,
  output logic                                    issue_last,
  output logic [TILES-1:0]                        issue_mask,
  output logic                                    issue_first,
  output logic                                    issue_load_operands,
  output logic                                    issue_continued,
  output logic [TILES-1:0][WINDOW-1:0]            issue_slot_select,
  output logic [WINDOW-1:0]                       issue_partial_select,
  output logic [2:0]                              issue_start [WINDOW],
  output logic [STAMP_COORD_W-1:0]                issue_column,
  output logic signed [WALK_PERP_W-1:0]           issue_perp [WINDOW],
  output logic signed [WALK_AXIAL_W-1:0]          issue_axial [WINDOW],
  output logic [STAMP_COORD_W-1:0]                issue_row [WINDOW]
);

  // ==========================================================================
  // Beat decision
  // ==========================================================================

  // A beat is decided only when every column that it reaches is in the
  // window, so the packing never depends on how far ahead the generator is.
  logic [COUNT_W:0]          count_01;
  logic [COUNT_W+1:0]        count_012;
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

  assign count_01  = window_count[0] + window_count[1];
  assign count_012 = count_01 + (COUNT_W + 1)'(window_count[2]);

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

  always_comb begin
    for (int slot = 0; slot < TILES; slot++) begin
      logic [1:0] segment;

      segment = 2'd0;

      if (segments >= 2'd2 && 4'(slot) >= start_1) begin
        segment = 2'd1;
      end

      if (segments == 2'd3 && 4'(slot) >= start_2) begin
        segment = 2'd2;
      end

      issue_slot_select[slot] = WINDOW'(1) << segment;
      issue_mask[slot]        = 4'(slot) < taken;
    end
  end

  // ==========================================================================
  // Column starts
  // ==========================================================================

  // The starts come straight from the counts, which equal them whenever the
  // column is part of the beat. The segment stage turns them into bases.
  assign issue_start[0] = '0;
  assign issue_start[1] = window_count[0][2:0];
  assign issue_start[2] = count_01[2:0];

  // ==========================================================================
  // Partial column rewrite
  // ==========================================================================

  logic continued;

  assign pop_count    = ready ? pops : 2'd0;
  assign count_write  = ready && partial;
  assign count_select = WINDOW'(1) << partial_segment;
  assign count_value  = window_count[partial_segment] - COUNT_W'(partial_take);

  // Column bases, unchanged
  always_comb begin
    for (int position = 0; position < WINDOW; position++) begin
      issue_perp[position]  = window_perp[position];
      issue_axial[position] = window_axial[position];
      issue_row[position]   = window_first_row[position];
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  logic                  control_clk;
  logic [LINE_DEPTH-1:0] line_select;
  logic                  operands_loaded;

  rast_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!stall || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      line_select     <= LINE_DEPTH'(1);
      operands_loaded <= 1'b0;
      continued       <= 1'b0;
    end else begin
      if (ready) begin
        continued <= partial;
      end

      if (ready && last) begin
        line_select     <= {line_select[LINE_DEPTH-2:0], line_select[LINE_DEPTH-1]};
        operands_loaded <= 1'b0;
      end else if (ready && taken != '0) begin
        operands_loaded <= 1'b1;
      end
    end
  end

  // An issued beat with no stamp always ends its line, so the first issued
  // beat of a line is also the one that loads its operands unless the line
  // has no stamp at all.
  assign beat_select          = line_select;
  assign issue_last           = last;
  assign issue_first          = !operands_loaded;
  assign issue_load_operands  = taken != '0 && !operands_loaded;
  assign issue_continued      = continued;
  assign issue_partial_select = count_select;
  assign issue_column         = head_column;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && !stall) begin
      assert (taken <= 4'(TILES))
        else $error("beat holds more than eight stamps");
      assert (!partial || taken == 4'(TILES))
        else $error("column left partly used by a short beat");
      assert (!(partial && last))
        else $error("last beat leaves a column partly used");
      assert (!(segments >= 2'd2 && start_1 >= 4'(TILES)))
        else $error("second column starts beyond the beat");
      assert (!(segments == 2'd3 && start_2 >= 4'(TILES)))
        else $error("third column starts beyond the beat");
    end
  end

endmodule
