// SRAM model with plain writes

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
endmodule
