// tests/test_spare_assign.py: a layout netlist before ECO 2, in the form
// OpenROAD writes. r[0] takes !(a AND b) behind the clock gate gate_en
// (enable en); r[1] takes !(QN of r[0] OR a) on the core root. Two islands of
// spare cells (flow/spares.tcl names), island 0 at x 8-16 um and island 1 at
// x 47-55 um (layout.def). Spare inputs and spare flop D pins are tied low on
// the TIELO nets spare_tie_i<island>_<n>; the two spare flops (SDFHx1) hang
// on the core root, on one scan chain si -> sc_1 -> so. spare_xor2_i01_1 is
// in use (its output drives the port u): it is no longer free. Written by
// hand.
module top (clk, en, a, b, se, si, y, so, u);
  input clk;
  input en;
  input a;
  input b;
  input se;
  input si;
  output y;
  output so;
  output u;
  wire clk_core;
  wire clk_en;
  wire _0_;
  wire _1_;
  wire rqn0;
  wire sc_1;
  wire spare_tie_i00_0;
  wire spare_tie_i00_1;
  wire spare_tie_i01_0;
  wire spare_tie_i01_1;
  ICGx1_ASAP7_75t_R \u_clk/u_gate_core/u_icg  (.CLK(clk), .ENA(1'b1), .SE(1'b0), .GCLK(clk_core));
  ICGx1_ASAP7_75t_R gate_en (.CLK(clk_core), .ENA(en), .SE(se), .GCLK(clk_en));
  NAND2x1_ASAP7_75t_R _10_ (.A(a), .B(b), .Y(_0_));
  DFFHQNx1_ASAP7_75t_R \r[0]$_DFF_P_  (.CLK(clk_en), .D(_0_), .QN(rqn0));
  NOR2x1_ASAP7_75t_R _11_ (.A(rqn0), .B(a), .Y(_1_));
  DFFHQNx1_ASAP7_75t_R \r[1]$_DFF_P_  (.CLK(clk_core), .D(_1_), .QN(y));
  // island 0: spare_tie_i00_0 carries 5 pins, spare_tie_i00_1 carries 8
  TIELOx1_ASAP7_75t_R spare_tielo_i00_0 (.L(spare_tie_i00_0));
  TIELOx1_ASAP7_75t_R spare_tielo_i00_1 (.L(spare_tie_i00_1));
  SDFHx1_ASAP7_75t_L spare_dffcore_i00_0 (.CLK(clk_core), .D(spare_tie_i00_0), .SE(se), .SI(si), .QN(sc_1));
  NOR2x1_ASAP7_75t_R spare_nor2_i00_0 (.A(spare_tie_i00_0), .B(spare_tie_i00_0), .Y());
  NOR2x1_ASAP7_75t_R spare_nor2_i00_1 (.A(spare_tie_i00_0), .B(spare_tie_i00_0), .Y());
  INVx1_ASAP7_75t_R spare_inv_i00_0 (.A(spare_tie_i00_1), .Y());
  NAND2x1_ASAP7_75t_R spare_nand2_i00_0 (.A(spare_tie_i00_1), .B(spare_tie_i00_1), .Y());
  AOI21x1_ASAP7_75t_R spare_aoi21_i00_0 (.A1(spare_tie_i00_1), .A2(spare_tie_i00_1), .B(spare_tie_i00_1), .Y());
  XOR2x1_ASAP7_75t_R spare_xor2_i00_0 (.A(spare_tie_i00_1), .B(spare_tie_i00_1), .Y());
  // island 1: spare_tie_i01_0 carries 6 pins, spare_tie_i01_1 carries 5
  TIELOx1_ASAP7_75t_R spare_tielo_i01_0 (.L(spare_tie_i01_0));
  TIELOx1_ASAP7_75t_R spare_tielo_i01_1 (.L(spare_tie_i01_1));
  SDFHx1_ASAP7_75t_L spare_dffcore_i01_0 (.CLK(clk_core), .D(spare_tie_i01_0), .SE(se), .SI(sc_1), .QN(so));
  NOR2x1_ASAP7_75t_R spare_nor2_i01_0 (.A(spare_tie_i01_0), .B(spare_tie_i01_0), .Y());
  INVx1_ASAP7_75t_R spare_inv_i01_0 (.A(spare_tie_i01_0), .Y());
  NAND2x1_ASAP7_75t_R spare_nand2_i01_0 (.A(spare_tie_i01_0), .B(spare_tie_i01_0), .Y());
  AOI21x1_ASAP7_75t_R spare_aoi21_i01_0 (.A1(spare_tie_i01_1), .A2(spare_tie_i01_1), .B(spare_tie_i01_1), .Y());
  XOR2x1_ASAP7_75t_R spare_xor2_i01_0 (.A(spare_tie_i01_1), .B(spare_tie_i01_1), .Y());
  XOR2x1_ASAP7_75t_R spare_xor2_i01_1 (.A(a), .B(b), .Y(u));
endmodule
