// ============================================================================
// rast.v
// Top with two tiles in series for the flat timing tests
// ============================================================================

module rast (clk, a, y);
  input  clk;
  input  a;
  output y;

  wire a_inverted;
  wire link_0;
  wire link_1;
  wire y_inverted;

  DFFHQNx1_ASAP7_75t_L a_reg (.CLK(clk), .D(a), .QN(a_inverted));
  rast_tile u_tile_0 (.clk(clk), .d(a_inverted), .q(link_0));
  rast_tile u_tile_1 (.clk(clk), .d(link_0), .q(link_1));
  DFFHQNx1_ASAP7_75t_L y_reg (.CLK(clk), .D(link_1), .QN(y_inverted));
  INVx1_ASAP7_75t_L u_y (.A(y_inverted), .Y(y));
endmodule
