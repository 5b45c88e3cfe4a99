// tests/test_netlist_alias.py: the layout netlist before ECO 2, in the form
// OpenROAD writes. r[0] takes !(a AND b) behind the clock gate gate_en
// (enable en); r[1] takes !(QN of r[0] OR a) on the core tree's root. Two
// root gates (core, div4; TREE_ROOTS of eco/netlist_diff.py) and one island
// of spare cells (flow/spares.tcl names): a scan flop on each root with D
// tied low, on one scan chain si -> so, and gates with inputs tied low and
// outputs open. Written by hand.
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
  wire _1_;
  wire rqn0;
  wire sc_1;
  wire spare_tie_i00_0;
  ICGx1_ASAP7_75t_R \u_clk/u_gate_core/u_icg  (.CLK(clk), .ENA(1'b1), .SE(1'b0), .GCLK(clk_core));
  ICGx1_ASAP7_75t_R \u_clk/u_gate_div4/u_icg  (.CLK(clk), .ENA(t4), .SE(1'b0), .GCLK(clk_div4));
  ICGx1_ASAP7_75t_R gate_en (.CLK(clk_core), .ENA(en), .SE(se), .GCLK(clk_en));
  NAND2x1_ASAP7_75t_R _10_ (.A(a), .B(b), .Y(_0_));
  DFFHQNx1_ASAP7_75t_R \r[0]$_DFF_P_  (.CLK(clk_en), .D(_0_), .QN(rqn0));
  NOR2x1_ASAP7_75t_R _11_ (.A(rqn0), .B(a), .Y(_1_));
  DFFHQNx1_ASAP7_75t_R \r[1]$_DFF_P_  (.CLK(clk_core), .D(_1_), .QN(y));
  TIELOx1_ASAP7_75t_R spare_tielo_i00_0 (.L(spare_tie_i00_0));
  SDFHx1_ASAP7_75t_L spare_dffcore_i00_0 (.CLK(clk_core), .D(spare_tie_i00_0), .SE(se), .SI(si), .QN(sc_1));
  SDFHx1_ASAP7_75t_L spare_dffdiv4_i00_0 (.CLK(clk_div4), .D(spare_tie_i00_0), .SE(se), .SI(sc_1), .QN(so));
  XOR2x1_ASAP7_75t_R spare_xor2_i00_0 (.A(spare_tie_i00_0), .B(spare_tie_i00_0), .Y());
  NOR2x1_ASAP7_75t_R spare_nor2_i00_0 (.A(spare_tie_i00_0), .B(spare_tie_i00_0), .Y());
  NOR2x1_ASAP7_75t_R spare_nor2_i00_1 (.A(spare_tie_i00_0), .B(spare_tie_i00_0), .Y());
  AOI21x1_ASAP7_75t_R spare_aoi21_i00_0 (.A1(spare_tie_i00_0), .A2(spare_tie_i00_0), .B(spare_tie_i00_0), .Y());
  INVx1_ASAP7_75t_R spare_inv_i00_0 (.A(spare_tie_i00_0), .Y());
  INVx1_ASAP7_75t_R spare_inv_i00_1 (.A(spare_tie_i00_0), .Y());
endmodule
