// stage_thin.v  a lane register pair one inverter apart
// Bad input for scripts/stage_report.tcl: the stage is thin and must fail.
module stage_thin (clk, d, y);
  input clk;
  input d;
  output y;
  wire first_q;
  wire middle;
  DFFHQNx1_ASAP7_75t_L \u_lane.first_reg (.CLK(clk), .D(d), .QN(first_q));
  INVx1_ASAP7_75t_L \u_lane.middle (.A(first_q), .Y(middle));
  DFFHQNx1_ASAP7_75t_L \u_lane.second_reg (.CLK(clk), .D(middle), .QN(y));
endmodule
