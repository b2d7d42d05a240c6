// =============================================================================
// measure_skew_block.v : partition of the case, clocks behind loaded buffers
// =============================================================================

module measure_block (core_clk, phy_clk, rd_clk0, rl0_data, req_valid, req_ready, cmd_clk, cmd_link);
  input  core_clk;
  input  phy_clk;
  input  rd_clk0;
  input  rl0_data;
  input  req_valid;
  output req_ready;
  output cmd_clk;
  output cmd_link;
  wire   core_tree0, core_tree1, core_tree2;
  wire   rd_tree0, rd_tree1, rd_tree2;
  wire   capture_n;

  BUFx2_ASAP7_75t_R core_buf0 (.A(core_clk), .Y(core_tree0));
  BUFx2_ASAP7_75t_R core_buf1 (.A(core_tree0), .Y(core_tree1));
  BUFx2_ASAP7_75t_R core_buf2 (.A(core_tree1), .Y(core_tree2));
  DFFHQNx1_ASAP7_75t_R req_reg (.CLK(core_tree2), .D(req_valid), .QN(req_ready));

  DFFHQNx1_ASAP7_75t_R cmd_reg (.CLK(phy_clk), .D(cmd_link), .QN(cmd_link));
  BUFx2_ASAP7_75t_R cmd_clk_buf (.A(phy_clk), .Y(cmd_clk));

  BUFx2_ASAP7_75t_R rd_buf0 (.A(rd_clk0), .Y(rd_tree0));
  BUFx2_ASAP7_75t_R rd_buf1 (.A(rd_tree0), .Y(rd_tree1));
  BUFx2_ASAP7_75t_R rd_buf2 (.A(rd_tree1), .Y(rd_tree2));
  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(rd_tree2), .D(rl0_data), .QN(capture_n));
endmodule
