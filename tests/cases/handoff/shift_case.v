// Shift-mode case of the hand-off SDC check (tests/test_handoff_checks.py)
// Two scan flops in one chain, clocked from tck through a root clock gate and
// a unit clock gate, as the block's registers are; scan_out is the AND of the
// last flop's QN with scan_en.
module shift_case (tck, test_mode, scan_en, root_enable, unit_enable, scan_in, data_in, scan_out);
  input tck, test_mode, scan_en, root_enable, unit_enable, scan_in, data_in;
  output scan_out;
  wire root_gclk, unit_gclk, flop0_qn, flop1_qn;
  ICGx4_ASAP7_75t_R u_root_gate (.CLK(tck), .ENA(root_enable), .SE(scan_en), .GCLK(root_gclk));
  ICGx1_ASAP7_75t_R u_unit_gate (.CLK(root_gclk), .ENA(unit_enable), .SE(scan_en), .GCLK(unit_gclk));
  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(unit_gclk), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(flop0_qn));
  SDFHx1_ASAP7_75t_R u_flop1 (.CLK(unit_gclk), .D(data_in), .SE(scan_en), .SI(flop0_qn), .QN(flop1_qn));
  AND2x2_ASAP7_75t_R u_scan_out (.A(flop1_qn), .B(scan_en), .Y(scan_out));
endmodule
