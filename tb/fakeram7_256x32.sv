// SRAM model with plain writes

// Pin events of all SRAM macros, which the bench reads and clears every core cycle
// The divided clocks reach no port of the design, and the bench does not look inside it. The
// macros are where clk_div2 leaves the RTL, so the model reports its clock and write-enable pins
// for the bench's divider check. The package sits here because the macro model is compiled first.
// Only the bench's simulator sees it: Yosys cannot read a module that writes a package variable.
`ifdef VERILATOR
package anthem_macro_pins;
  int clock_rises = 0;
  int write_enables = 0;
endpackage
`endif

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [31:0] wd_in,
  input clk,
  input ce_in
);

  logic [31:0] memory [256];

  // Write port
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read port, old data on a write
  // A cycle with ce_in low inverts the read data, so a design that uses it after ce_in falls reads garbage.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= ~rd_out;
    end
  end

  // Count the clock edge and its write enable for the bench
`ifdef VERILATOR
  always @(posedge clk) begin
    anthem_macro_pins::clock_rises++;
    if (we_in) begin
      anthem_macro_pins::write_enables++;
    end
  end
`endif
endmodule
