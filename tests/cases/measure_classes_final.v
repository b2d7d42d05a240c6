// =============================================================================
// measure_classes_final.v : routed netlist of the cell class case
// =============================================================================

module measure_classes (clk, a, scan_en, y);
  input  clk;
  input  a;
  input  scan_en;
  output y;
  wire   n1, n2, net4, net5, net6, net7;

  SDFHx1_ASAP7_75t_R \u_core.state[0]$_DFF_P_  (.CLK(clk), .D(net7), .SE(net6), .SI(a), .QN(n2));
  INVx1_ASAP7_75t_R _01_ (.A(n2), .Y(net5));
  NAND2xp5_ASAP7_75t_R _02_ (.A(a), .B(net4), .Y(n1));
  BUFx2_ASAP7_75t_R rebuffer4 (.A(n2), .Y(net4));
  BUFx2_ASAP7_75t_R output3 (.A(net5), .Y(y));
  BUFx2_ASAP7_75t_R rebuffer6 (.A(scan_en), .Y(net6));
  BUFx2_ASAP7_75t_R hold7 (.A(n1), .Y(net7));
endmodule
