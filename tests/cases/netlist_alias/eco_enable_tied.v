// tests/test_netlist_alias.py: a bad ECO 2, eco_held.v with the hold term's
// enable tied to 1. Where gate_en's enable en stood (spare_nor2_i00_0/A and
// spare_aoi21_i00_0/A1), the spare gates read a constant 1, so the hold term
// always loads: D = a XOR b on every root edge, where the synthesized h[0]
// loads only when en is 1. Written by hand.
module top (clk, en, t4, a, b, se, si, y, so);
  input clk;
  input en;
  input t4;
  input a;
  input b;
  input se;
  input si;
  output y;
  output so;
  wire clk_core;
  wire clk_div4;
  wire clk_en;
  wire _0_;
  wire rqn0;
  wire sc_1;
  wire spare_tie_i00_0;
  wire eco2_net_2;
  wire eco2_net_3;
  wire eco2_h_0_d;
  wire eco2_map_net_1;
  wire eco2_map_net_2;
  wire eco2_en_n;
  ICGx1_ASAP7_75t_R \u_clk/u_gate_core/u_icg  (.CLK(clk), .ENA(1'b1), .SE(1'b0), .GCLK(clk_core));
  ICGx1_ASAP7_75t_R \u_clk/u_gate_div4/u_icg  (.CLK(clk), .ENA(t4), .SE(1'b0), .GCLK(clk_div4));
  ICGx1_ASAP7_75t_R gate_en (.CLK(clk_core), .ENA(en), .SE(se), .GCLK(clk_en));
  NAND2x1_ASAP7_75t_R _10_ (.A(a), .B(b), .Y(_0_));
  DFFHQNx1_ASAP7_75t_R \r[0]$_DFF_P_  (.CLK(clk_en), .D(_0_), .QN(rqn0));
  NOR2x1_ASAP7_75t_R _11_ (.A(spare_tie_i00_0), .B(spare_tie_i00_0), .Y());
  DFFHQNx1_ASAP7_75t_R \r[1]$_DFF_P_  (.CLK(clk_core), .D(eco2_net_2), .QN(y));
  TIELOx1_ASAP7_75t_R spare_tielo_i00_0 (.L(spare_tie_i00_0));
  XOR2x1_ASAP7_75t_R spare_xor2_i00_0 (.A(a), .B(b), .Y(eco2_net_3));
  SDFHx1_ASAP7_75t_L spare_dffcore_i00_0 (.CLK(clk_core), .D(eco2_h_0_d), .SE(se), .SI(si), .QN(sc_1));
  SDFHx1_ASAP7_75t_L spare_dffdiv4_i00_0 (.CLK(clk_div4), .D(spare_tie_i00_0), .SE(se), .SI(sc_1), .QN(so));
  NOR2x1_ASAP7_75t_R spare_nor2_i00_1 (.A(rqn0), .B(sc_1), .Y(eco2_net_2));
  NOR2x1_ASAP7_75t_R spare_nor2_i00_0 (.A(1'b1), .B(sc_1), .Y(eco2_map_net_1));
  AOI21x1_ASAP7_75t_R spare_aoi21_i00_0 (.A1(1'b1), .A2(eco2_net_3), .B(eco2_map_net_1), .Y(eco2_map_net_2));
  INVx1_ASAP7_75t_R spare_inv_i00_0 (.A(eco2_map_net_2), .Y(eco2_h_0_d));
  INVx1_ASAP7_75t_R spare_inv_i00_1 (.A(spare_tie_i00_0), .Y());
endmodule
