// tests/test_netlist_alias.py: the patched synthesis netlist, in the form
// Yosys writes. A new register h[0] behind gate_en (enable en) takes a XOR b;
// r[1] now takes !(QN of r[0] OR QN of h[0]). r[0] is unchanged. Written by
// hand.
module top (clk, en, a, b, y);
  input clk;
  input en;
  input a;
  input b;
  output y;
  wire clk_core;
  wire clk_en;
  wire _0_;
  wire _1_;
  wire _2_;
  wire rqn0;
  wire hqn0;
  ICGx1_ASAP7_75t_R \u_clk/u_gate_core/u_icg  (.CLK(clk), .ENA(1'b1), .SE(1'b0), .GCLK(clk_core));
  ICGx1_ASAP7_75t_R _40_ (.CLK(clk_core), .ENA(en), .SE(1'b0), .GCLK(clk_en));
  NAND2x1_ASAP7_75t_R _20_ (.A(a), .B(b), .Y(_0_));
  DFFHQNx1_ASAP7_75t_R \r[0]$_DFF_P_  (.CLK(clk_en), .D(_0_), .QN(rqn0));
  XOR2x1_ASAP7_75t_R _21_ (.A(a), .B(b), .Y(_2_));
  DFFHQNx1_ASAP7_75t_R \h[0]$_DFFE_PP_  (.CLK(clk_en), .D(_2_), .QN(hqn0));
  NOR2x1_ASAP7_75t_R _22_ (.A(rqn0), .B(hqn0), .Y(_1_));
  DFFHQNx1_ASAP7_75t_R \r[1]$_DFF_P_  (.CLK(clk_core), .D(_1_), .QN(y));
endmodule
