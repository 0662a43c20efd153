// ----------------------------------------------------------------------------
// relocate_leaves.v  two leaf buffers, one SRAM and nine registers
// ----------------------------------------------------------------------------
module relocate_leaves (clk, d, q);
  input clk;
  input [8:0] d;
  output [8:0] q;
  wire clknet_0_clk;
  wire clknet_1_0__leaf_clk;
  wire clknet_1_1__leaf_clk;

  // Clock tree
  BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
  BUFx4_ASAP7_75t_L clkbuf_1_0__f_clk (.A(clknet_0_clk), .Y(clknet_1_0__leaf_clk));
  BUFx4_ASAP7_75t_L clkbuf_1_1__f_clk (.A(clknet_0_clk), .Y(clknet_1_1__leaf_clk));

  // Registers of the west leaf
  DFFHQNx1_ASAP7_75t_L west_reg_0 (.CLK(clknet_1_0__leaf_clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L west_reg_1 (.CLK(clknet_1_0__leaf_clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L west_reg_2 (.CLK(clknet_1_0__leaf_clk), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L west_reg_3 (.CLK(clknet_1_0__leaf_clk), .D(d[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_L east_reg_0 (.CLK(clknet_1_0__leaf_clk), .D(d[4]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_L east_reg_1 (.CLK(clknet_1_0__leaf_clk), .D(d[5]), .QN(q[5]));

  // Registers of the east leaf
  DFFHQNx1_ASAP7_75t_L north_reg_0 (.CLK(clknet_1_1__leaf_clk), .D(d[6]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_L north_reg_1 (.CLK(clknet_1_1__leaf_clk), .D(d[7]), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_L north_reg_2 (.CLK(clknet_1_1__leaf_clk), .D(d[8]), .QN(q[8]));

  fakeram7_64x256 u_ram ();
endmodule
