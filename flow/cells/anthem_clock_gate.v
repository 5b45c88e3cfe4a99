// Integrated clock gate, ASAP7 cell

module anthem_clock_gate (
  input  clk,
  input  enable,
  input  scan_enable,
  output clk_gated
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_enable),
    .GCLK(clk_gated)
  );

endmodule
