// ============================================================================
// rast_tile_lookup.sv
// Profile weight lookup for sixteen samples
// ============================================================================

module rast_tile_lookup
  import rast_pkg::*;
#(
  parameter int INDEX_W = $clog2(PROFILE_WEIGHTS)
) (
  input  logic [PROFILE_BITS-1:0]                   profile,
  input  logic [SAMPLES_PER_STAMP-1:0][INDEX_W-1:0] perp_index,
  input  logic [SAMPLES_PER_STAMP-1:0][INDEX_W-1:0] end_index,
  output logic [SAMPLES_PER_STAMP-1:0][7:0]         perp_weight,
  output logic [SAMPLES_PER_STAMP-1:0][7:0]         end_weight
);

  // The index is decoded first and the weight taken by an AND-OR select.
  // Each index bit then drives 32 decoder gates instead of every mux of a
  // 32:1 tree, which is shorter and smaller than a shifter.
  function automatic logic [7:0] select_weight(logic [PROFILE_BITS-1:0] row, logic [INDEX_W-1:0] index);
    logic [PROFILE_WEIGHTS-1:0] select;
    logic [7:0]                 weight;
    select        = '0;
    select[index] = 1'b1;
    weight        = '0;
    for (int entry = 0; entry < PROFILE_WEIGHTS; entry++) begin
      weight = weight | ({8{select[entry]}} & row[8*entry +: 8]);
    end
    return weight;
  endfunction

  for (genvar sample = 0; sample < SAMPLES_PER_STAMP; sample++) begin : sample_lookup
    assign perp_weight[sample] = select_weight(profile, perp_index[sample]);
    assign end_weight[sample]  = select_weight(profile, end_index[sample]);
  end

endmodule
