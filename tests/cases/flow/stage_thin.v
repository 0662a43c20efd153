// stage_thin.v  an 8-bit lane register one inverter behind another
// Bad input for scripts/stage_report.tcl: the stage is thin and must fail.
module stage_thin (clk, d, y);
  input clk;
  input [7:0] d;
  output [7:0] y;
  wire [7:0] first_q;
  wire [7:0] middle;
  DFFHQNx1_ASAP7_75t_L \u_lane.first_reg[0] (.CLK(clk), .D(d[0]), .QN(first_q[0]));
  INVx1_ASAP7_75t_L \u_lane.middle[0] (.A(first_q[0]), .Y(middle[0]));
  DFFHQNx1_ASAP7_75t_L \u_lane.second_reg[0] (.CLK(clk), .D(middle[0]), .QN(y[0]));
  DFFHQNx1_ASAP7_75t_L \u_lane.first_reg[1] (.CLK(clk), .D(d[1]), .QN(first_q[1]));
  INVx1_ASAP7_75t_L \u_lane.middle[1] (.A(first_q[1]), .Y(middle[1]));
  DFFHQNx1_ASAP7_75t_L \u_lane.second_reg[1] (.CLK(clk), .D(middle[1]), .QN(y[1]));
  DFFHQNx1_ASAP7_75t_L \u_lane.first_reg[2] (.CLK(clk), .D(d[2]), .QN(first_q[2]));
  INVx1_ASAP7_75t_L \u_lane.middle[2] (.A(first_q[2]), .Y(middle[2]));
  DFFHQNx1_ASAP7_75t_L \u_lane.second_reg[2] (.CLK(clk), .D(middle[2]), .QN(y[2]));
  DFFHQNx1_ASAP7_75t_L \u_lane.first_reg[3] (.CLK(clk), .D(d[3]), .QN(first_q[3]));
  INVx1_ASAP7_75t_L \u_lane.middle[3] (.A(first_q[3]), .Y(middle[3]));
  DFFHQNx1_ASAP7_75t_L \u_lane.second_reg[3] (.CLK(clk), .D(middle[3]), .QN(y[3]));
  DFFHQNx1_ASAP7_75t_L \u_lane.first_reg[4] (.CLK(clk), .D(d[4]), .QN(first_q[4]));
  INVx1_ASAP7_75t_L \u_lane.middle[4] (.A(first_q[4]), .Y(middle[4]));
  DFFHQNx1_ASAP7_75t_L \u_lane.second_reg[4] (.CLK(clk), .D(middle[4]), .QN(y[4]));
  DFFHQNx1_ASAP7_75t_L \u_lane.first_reg[5] (.CLK(clk), .D(d[5]), .QN(first_q[5]));
  INVx1_ASAP7_75t_L \u_lane.middle[5] (.A(first_q[5]), .Y(middle[5]));
  DFFHQNx1_ASAP7_75t_L \u_lane.second_reg[5] (.CLK(clk), .D(middle[5]), .QN(y[5]));
  DFFHQNx1_ASAP7_75t_L \u_lane.first_reg[6] (.CLK(clk), .D(d[6]), .QN(first_q[6]));
  INVx1_ASAP7_75t_L \u_lane.middle[6] (.A(first_q[6]), .Y(middle[6]));
  DFFHQNx1_ASAP7_75t_L \u_lane.second_reg[6] (.CLK(clk), .D(middle[6]), .QN(y[6]));
  DFFHQNx1_ASAP7_75t_L \u_lane.first_reg[7] (.CLK(clk), .D(d[7]), .QN(first_q[7]));
  INVx1_ASAP7_75t_L \u_lane.middle[7] (.A(first_q[7]), .Y(middle[7]));
  DFFHQNx1_ASAP7_75t_L \u_lane.second_reg[7] (.CLK(clk), .D(middle[7]), .QN(y[7]));
endmodule
