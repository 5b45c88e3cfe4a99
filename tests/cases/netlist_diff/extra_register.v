// tests/test_netlist_diff.py: same_with_spares.v with the spare flop renamed out of the spare
// pattern: a register missing from the other netlist, which must fail.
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
  wire spare_qn;
  NAND2x1 spare_nand2_i00_0 (.A(1'b0), .B(1'b0), .Y());
  DFFHQNx1 extra_q_reg (.CLK(clk), .D(1'b0), .QN(spare_qn));
  assign y = qn[1];
endmodule
