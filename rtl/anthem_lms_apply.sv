// Bank update of a completion: bank_j - U_j, saturated to 16 bits

// Every input comes from a clk_div4 register (the bank, the two update slots
// and the slot select) and the result goes only to the bank's D pins, so this
// is a single-cycle clk_div4 path of 3,765 ps. The unit is kept apart so that
// synthesis maps it with the quarter-rate units for area and without SLVT.
module anthem_lms_apply #(
  parameter int FFE_TAPS = 23
) (
  input  logic [FFE_TAPS-1:0][15:0]  bank,
  input  logic [FFE_TAPS-1:0][11:0]  slot_update_even,
  input  logic [FFE_TAPS-1:0][11:0]  slot_update_odd,
  input  logic                       apply_slot,
  output logic [FFE_TAPS-1:0][15:0]  bank_applied
);

  localparam logic signed [16:0] BANK_MAX = 32767;
  localparam logic signed [16:0] BANK_MIN = -32768;

  logic [FFE_TAPS-1:0][11:0]  update_to_apply;
  logic [FFE_TAPS-1:0][16:0]  bank_diff;

  // bank_j = sat_16(bank_j - U_j); |U_j| <= 2,048, so the difference fits 17 bits
  for (genvar j = 0; j < FFE_TAPS; j++) begin : tap_apply
    always_comb begin
      update_to_apply[j] = apply_slot ? slot_update_odd[j] : slot_update_even[j];
      bank_diff[j] = {bank[j][15], bank[j]} - 17'($signed(update_to_apply[j]));
      if ($signed(bank_diff[j]) > BANK_MAX) begin
        bank_applied[j] = 16'h7fff;
      end else if ($signed(bank_diff[j]) < BANK_MIN) begin
        bank_applied[j] = 16'h8000;
      end else begin
        bank_applied[j] = bank_diff[j][15:0];
      end
    end
  end

endmodule
