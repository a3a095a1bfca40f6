// ============================================================================
// rast_tile_broken_chain.v
// Tile with chain 1 cut after its first flop
// ============================================================================

module rast_tile (clk, scan_en, d, q, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  output q;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire gated_clk;
  wire enable;
  wire scan_in_buffered;
  wire q0;
  wire q1;
  wire q2;
  wire q2_inverted;
  wire q3;
  wire q4;
  wire mix;

  // Chain 0, one flop behind a clock gate
  BUFx2_ASAP7_75t_L u_scan_in_0 (.A(scan_in[0]), .Y(scan_in_buffered));
  ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L f0_reg (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in_buffered), .QN(q0));
  SDFHx1_ASAP7_75t_SL f1_reg (.CLK(gated_clk), .D(mix), .SE(scan_en), .SI(q0), .QN(q1));
  assign scan_out[0] = q1;

  // Chain 1, one inverter between flops
  SDFHx2_ASAP7_75t_L f2_reg (.CLK(clk), .D(q0), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  INVx1_ASAP7_75t_L u_link (.A(q2), .Y(q2_inverted));
  SDFHx1_ASAP7_75t_L f3_reg (.CLK(clk), .D(mix), .SE(scan_en), .SI(q0), .QN(q3));
  SDFHx1_ASAP7_75t_L f4_reg (.CLK(gated_clk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
  BUFx2_ASAP7_75t_L u_scan_out_1 (.A(q4), .Y(scan_out[1]));

  // Function
  NAND2xp5_ASAP7_75t_L u_mix (.A(q1), .B(q4), .Y(mix));
  NOR2xp33_ASAP7_75t_L u_enable (.A(q2), .B(d), .Y(enable));
  INVx1_ASAP7_75t_L u_q (.A(mix), .Y(q));
endmodule
