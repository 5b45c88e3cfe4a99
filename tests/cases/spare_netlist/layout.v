// a layout netlist in OpenROAD's form: two free spares, their tie cell, one flop used by an ECO
module anthem_mlse (clk_core, scan_en, scan_in, q);
  input clk_core;
  input scan_en;
  input scan_in;
  output q;
  wire clknet_leaf_1;
  wire spare_tie_i00_0;
  wire link_1;
  TIELOx1_ASAP7_75t_R spare_tielo_i00_0 (.L(spare_tie_i00_0));
  NAND2x1_ASAP7_75t_R spare_nand2_i00_0 (.A(spare_tie_i00_0),
    .B(spare_tie_i00_0));
  SDFHx1_ASAP7_75t_L spare_dffdiv2_i00_0 (.CLK(clknet_leaf_1),
    .QN(link_1),
    .D(spare_tie_i00_0),
    .SE(scan_en),
    .SI(scan_in));
  SDFHx1_ASAP7_75t_L spare_dffcore_i00_0 (.CLK(clknet_leaf_1),
    .QN(q),
    .D(eco2_net_4),
    .SE(scan_en),
    .SI(link_1));
endmodule
