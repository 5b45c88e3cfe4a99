// Clock gate model for the flush bench

// Yosys's read_liberty leaves out cells with a statetable, so the integrated
// clock gate of the kit is written here: a latch open while the clock is low,
// then an AND with the clock.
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
