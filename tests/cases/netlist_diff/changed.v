// tests/test_netlist_diff.py: a patched netlist. q[1] now takes q[0] AND c
// (changed), and a new register q[2] takes a XOR c.
module top (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire _0_;
  wire _1_;
  wire _2_;
  wire _3_;
  wire [2:0] qn;
  AND2x1 _10_ (.A(a), .B(b), .Y(_0_));
  DFFHQNx1 \q[0]$_DFF_P_ (.CLK(clk), .D(_0_), .QN(qn[0]));
  INVx1 _11_ (.A(qn[0]), .Y(_1_));
  AND2x1 _12_ (.A(_1_), .B(c), .Y(_2_));
  DFFHQNx1 \q[1]$_DFF_P_ (.CLK(clk), .D(_2_), .QN(qn[1]));
  XOR2x1 _13_ (.A(a), .B(c), .Y(_3_));
  DFFHQNx1 \q[2]$_DFF_P_ (.CLK(clk), .D(_3_), .QN(qn[2]));
  assign y = qn[1];
endmodule
