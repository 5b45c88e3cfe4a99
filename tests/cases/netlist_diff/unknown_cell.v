// tests/test_netlist_diff.py: a bad input, a cell that the Liberty file lacks.
module top (clk, a, y);
  input clk;
  input a;
  output y;
  wire _0_;
  OR9x1 _10_ (.A(a), .Y(_0_));
  DFFHQNx1 \q[0]$_DFF_P_ (.CLK(clk), .D(_0_), .QN(y));
endmodule
