// clock_skewed.v  clk registers four buffers behind reg_clk registers
// Bad input for scripts/clock_report.tcl: the two means are far apart.
module clock_skewed (clk, reg_clk, s_axis_tdata, s_axil_wdata, m_axis_tdata, s_axil_rdata);
  input clk;
  input reg_clk;
  input s_axis_tdata;
  input s_axil_wdata;
  output m_axis_tdata;
  output s_axil_rdata;
  wire [3:0] clk_tree;
  BUFx2_ASAP7_75t_L \clk_buffer[0] (.A(clk), .Y(clk_tree[0]));
  BUFx2_ASAP7_75t_L \clk_buffer[1] (.A(clk_tree[0]), .Y(clk_tree[1]));
  BUFx2_ASAP7_75t_L \clk_buffer[2] (.A(clk_tree[1]), .Y(clk_tree[2]));
  BUFx2_ASAP7_75t_L \clk_buffer[3] (.A(clk_tree[2]), .Y(clk_tree[3]));
  DFFHQNx1_ASAP7_75t_L stream_reg (.CLK(clk_tree[3]), .D(s_axis_tdata), .QN(m_axis_tdata));
  DFFHQNx1_ASAP7_75t_L register_reg (.CLK(reg_clk), .D(s_axil_wdata), .QN(s_axil_rdata));
endmodule
