// ============================================================================
// vt_share_slvt_heavy.v
// Small netlist with 40% of its cells SLVT
// ============================================================================

module vt_share_slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire [2:0] n;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n[0]));
  INVx1_ASAP7_75t_SL u_inv (.A(n[0]), .Y(n[1]));
  AND2x2_ASAP7_75t_L u_and (.A(n[1]), .B(a), .Y(n[2]));
  BUFx2_ASAP7_75t_L u_buffer (.A(n[2]), .Y(y));
  INVx1_ASAP7_75t_R u_spare (.A(b), .Y());
  DECAPx2_ASAP7_75t_L u_decap ();
endmodule
