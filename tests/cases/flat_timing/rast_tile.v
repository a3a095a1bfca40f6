// ============================================================================
// rast_tile.v
// Two-register tile for the flat timing tests
// ============================================================================

module rast_tile (clk, d, q);
  input  clk;
  input  d;
  output q;

  wire d_buffered;
  wire q_inverted;
  wire spare;

  BUFx2_ASAP7_75t_L u_input (.A(d), .Y(d_buffered));
  DFFHQNx1_ASAP7_75t_L capture_reg (.CLK(clk), .D(d_buffered), .QN(q_inverted));
  INVx1_ASAP7_75t_L u_output (.A(q_inverted), .Y(q));

  // Output left open, as extraction leaves out such a net
  INVx1_ASAP7_75t_L u_spare (.A(d_buffered), .Y(spare));
endmodule
