// Integrated clock gate

module anthem_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic clk_gated
);

  logic enable_latched;

  // Capture the enable while the clock is low
  always_latch begin
    if (!clk) begin
      enable_latched = enable | scan_enable;
    end
  end

  assign clk_gated = clk & enable_latched;

endmodule
