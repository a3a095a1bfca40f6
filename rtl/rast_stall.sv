// ============================================================================
// rast_stall.sv
// Registered stall copies for the tiles and walker
// ============================================================================

module rast_stall
  import rast_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             almost_full,
  output logic [TILES-1:0] stall_tile,
  output logic             stall_walker
);

  // ==========================================================================
  // Tile copies
  // ==========================================================================

  // Every copy is a separate flop placed near its own loads. The keep on the
  // process stops synthesis from merging the nine identical registers.
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    (* keep *)
    logic stall_tile_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stall_tile_q <= 1'b0;
      end else begin
        stall_tile_q <= almost_full;
      end
    end

    assign stall_tile[tile] = stall_tile_q;
  end

  // ==========================================================================
  // Walker and sideband copy
  // ==========================================================================

  (* keep *)
  logic stall_walker_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_walker_q <= 1'b0;
    end else begin
      stall_walker_q <= almost_full;
    end
  end

  assign stall_walker = stall_walker_q;

endmodule
