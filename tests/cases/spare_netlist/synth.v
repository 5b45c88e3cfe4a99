// a synthesized netlist in Yosys's form: the top module with u_clk's clock outputs
module anthem_mlse(clk_core, scan_en, scan_in, q);
  input clk_core;
  wire clk_core;
  input scan_en;
  wire scan_en;
  input scan_in;
  output q;
  \anthem_clk$anthem_mlse.u_clk  u_clk (
    .clk_core(clk_core),
    .clk_core_g(clk_core_g),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .scan_en(scan_en)
  );
endmodule
