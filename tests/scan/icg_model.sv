// Clock gate model for the flush bench

// Yosys's read_liberty leaves out cells with a statetable, so the integrated
// clock gates of the kit are written here: a latch open while the clock is
// low, then an AND with the clock. Synthesis maps unit gates to ICGx1; the
// clock trees (flow/clock_trees.tcl) make the root gates ICGx4 and, from run
// closure-1 on, every gate ICGx4 SLVT.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  // pass the clock
  always_comb begin
    GCLK = CLK & enable_latched;
  end
endmodule

// the root gates: the same function, a stronger output
module ICGx4_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  ICGx1_ASAP7_75t_R gate (
    .GCLK(GCLK),
    .ENA (ENA),
    .SE  (SE),
    .CLK (CLK)
  );
endmodule

// every gate of the trees from run closure-1 on
module ICGx4_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  ICGx1_ASAP7_75t_R gate (
    .GCLK(GCLK),
    .ENA (ENA),
    .SE  (SE),
    .CLK (CLK)
  );
endmodule
