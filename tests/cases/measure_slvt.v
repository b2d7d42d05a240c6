// =============================================================================
// measure_slvt.v : netlist with two SLVT cells of three
// =============================================================================

module measure_slvt (a, y);
  input  a;
  output y;
  wire   n1, n2;

  INVx1_ASAP7_75t_SL first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R last (.A(n2), .Y(y));
endmodule
