// tests/test_netlist_diff.py: old.v resynthesized: other gate names, a NAND
// and an inverter for the AND, and the flop kinds renamed. Same next states.
module top (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire _5_;
  wire _6_;
  wire _7_;
  wire _8_;
  wire [1:0] qn;
  NAND2x1 _20_ (.A(b), .B(a), .Y(_5_));
  INVx1 _21_ (.A(_5_), .Y(_6_));
  DFFHQNx1 \q[0]$_DFFE_PP_ (.CLK(clk), .D(_6_), .QN(qn[0]));
  INVx1 _22_ (.A(qn[0]), .Y(_7_));
  XOR2x1 _23_ (.A(c), .B(_7_), .Y(_8_));
  DFFHQNx1 \q[1]$_DFF_P_ (.CLK(clk), .D(_8_), .QN(qn[1]));
  assign y = qn[1];
endmodule
