// =============================================================================
// measure_skew_top.v : top of a case whose partition clocks lag
// =============================================================================

module measure_top (core_clk, ch0_phy_clk, ch0_rd_clk0, ch0_rl0_data, crd_valid,
                    egr_valid, ch0_cmd_clk, ch0_cmd_link);
  input  core_clk;
  input  ch0_phy_clk;
  input  ch0_rd_clk0;
  input  ch0_rl0_data;
  input  crd_valid;
  output egr_valid;
  output ch0_cmd_clk;
  output ch0_cmd_link;

  DFFHQNx1_ASAP7_75t_R credit_reg (.CLK(core_clk), .D(crd_valid), .QN(egr_valid));

  measure_block u_channel0 (.core_clk(core_clk), .phy_clk(ch0_phy_clk), .rd_clk0(ch0_rd_clk0),
                            .rl0_data(ch0_rl0_data), .req_valid(egr_valid), .req_ready(),
                            .cmd_clk(ch0_cmd_clk), .cmd_link(ch0_cmd_link));
endmodule
