// =============================================================================
// measure_classes_synth.v : synthesized netlist of the cell class case
// =============================================================================

module measure_classes (clk, a, scan_en, y);
  input  clk;
  input  a;
  input  scan_en;
  output y;
  wire   n1, n2;

  DFFHQNx1_ASAP7_75t_R \u_core.state[0]$_DFF_P_  (.CLK(clk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_R _01_ (.A(n2), .Y(y));
  NAND2xp5_ASAP7_75t_R _02_ (.A(a), .B(n2), .Y(n1));
endmodule
