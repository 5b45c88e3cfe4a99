// tests/test_netlist_diff.py: the frozen netlist. q[0] takes a AND b, q[1]
// takes q[0] XOR c. Written by hand in the form Yosys writes.
module top (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire _0_;
  wire _1_;
  wire _2_;
  wire [1:0] qn;
  AND2x1 _10_ (.A(a), .B(b), .Y(_0_));
  DFFHQNx1 \q[0]$_DFF_P_ (.CLK(clk), .D(_0_), .QN(qn[0]));
  INVx1 _11_ (.A(qn[0]), .Y(_1_));
  XOR2x1 _12_ (.A(_1_), .B(c), .Y(_2_));
  DFFHQNx1 \q[1]$_DFF_P_ (.CLK(clk), .D(_2_), .QN(qn[1]));
  assign y = qn[1];
endmodule
