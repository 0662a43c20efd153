module nsp (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire _000001_;
 wire \u_sequencer.state ;
 wire clknet_0_clk;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 DFFHQNx1_ASAP7_75t_L \u_sequencer.state$_DFF_P_  (.CLK(clknet_0_clk),
    .D(a),
    .QN(\u_sequencer.state ));
 INVx1_ASAP7_75t_L _000002_ (.A(\u_sequencer.state ),
    .Y(_000001_));
 BUFx2_ASAP7_75t_L output1 (.A(_000001_),
    .Y(y));
endmodule
