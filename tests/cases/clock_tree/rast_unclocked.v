// ============================================================================
// rast_unclocked.v
// Test top with one flop clocked from a data input
// ============================================================================

module rast (clk, aclk, a, y);
  input  clk;
  input  aclk;
  input  a;
  output y;

  wire clk_buffered;
  wire a_inverted;
  wire link;
  wire y_inverted;
  wire aclk_inverted;

  BUFx4_ASAP7_75t_L u_clk (.A(clk), .Y(clk_buffered));
  DFFHQNx1_ASAP7_75t_L a_reg (.CLK(a), .D(a), .QN(a_inverted));
  rast_tile u_tile_0 (.clk(clk_buffered), .d(a_inverted), .q(link));
  rast_tile u_tile_1 (.clk(clk), .d(link), .q(y_inverted));
  fakeram7_64x256 u_profile (.clk(clk_buffered), .ce_in(a), .we_in(a));
  DFFHQNx1_ASAP7_75t_L y_reg (.CLK(aclk), .D(y_inverted), .QN(aclk_inverted));
  INVx1_ASAP7_75t_L u_y (.A(aclk_inverted), .Y(y));
endmodule
