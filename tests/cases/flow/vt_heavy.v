// vt_heavy.v  three cells, two of them SLVT
// Bad input for scripts/vt_report.tcl: it must fail.
module vt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL first (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L third (.A(n2), .Y(y));
endmodule
