// ============================================================================
// vt_share_good.v
// Small netlist with a third of its cells SLVT
// ============================================================================

module vt_share_leaf (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  NAND2x1_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(y));
endmodule

module vt_share_good (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire [1:0] leaf;
  vt_share_leaf u_leaf_0 (.a(a), .b(b), .y(leaf[0]));
  vt_share_leaf u_leaf_1 (.a(b), .b(a), .y(leaf[1]));
  AND2x2_ASAP7_75t_L u_and (.A(leaf[0]), .B(leaf[1]), .Y(y));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(a), .QN());
  TAPCELL_ASAP7_75t_SL u_tap_0 ();
  TAPCELL_ASAP7_75t_SL u_tap_1 ();
  fakeregfile_128x64 u_memory ();
endmodule
