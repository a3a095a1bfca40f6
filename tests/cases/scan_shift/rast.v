// ============================================================================
// rast.v
// Top with two tiles and a chain of its own for the scan shift tests
// ============================================================================

module rast (clk, aclk, scan_en, d, q, scan_in, scan_out);
  input clk;
  input aclk;
  input scan_en;
  input d;
  output q;
  input [4:0] scan_in;
  output [4:0] scan_out;

  wire link;
  wire scan_en_buffered;
  wire a0;
  wire a1;
  wire q_tile;

  BUFx4_ASAP7_75t_L u_scan_en (.A(scan_en), .Y(scan_en_buffered));
  rast_tile u_tile_0 (.clk(clk), .scan_en(scan_en_buffered), .d(d), .q(link),
    .scan_in({scan_in[1], scan_in[0]}), .scan_out({scan_out[1], scan_out[0]}));
  rast_tile u_tile_1 (.clk(clk), .scan_en(scan_en_buffered), .d(link), .q(q_tile),
    .scan_in(scan_in[3:2]), .scan_out(scan_out[3:2]));

  // Chain 4 on aclk
  SDFHx1_ASAP7_75t_L a0_reg (.CLK(aclk), .D(q_tile), .SE(scan_en_buffered), .SI(scan_in[4]), .QN(a0));
  SDFHx1_ASAP7_75t_L a1_reg (.CLK(aclk), .D(a0), .SE(scan_en_buffered), .SI(a0), .QN(a1));
  assign scan_out[4] = a1;
  assign q = a1;
endmodule
