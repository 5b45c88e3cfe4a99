// FFE gradient accumulators

module anthem_lms_grad #(
  parameter int FFE_TAPS = 23
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [3:0]                  quad_valid,
  input  logic [3:0][5:0]             quad_x,
  input  logic [3:0]                  quad_last,
  input  logic                        quad_slot,
  input  logic                        grad_valid,
  input  logic [8:0]                  grad_error,
  input  logic                        grad_first,
  input  logic [3:0]                  block_mu_ffe,
  output logic                        move,
  output logic                        move_slot,
  output logic [FFE_TAPS-1:0][11:0]   move_update
);

  // G_j = sum of e_z(n) * x(n + C - j); the largest block sum at 23 taps is
  // 102 * 224 * 32 = 731,136, inside 21 bits.
  localparam int SUM_BITS = 21;
  localparam int HISTORY = FFE_TAPS - 4;
  localparam logic signed [SUM_BITS-1:0] UPDATE_MAX = 2047;
  localparam logic signed [SUM_BITS-1:0] UPDATE_MIN = -2048;

  logic [HISTORY-1:0][5:0]           x_history;
  logic [FFE_TAPS-1:0][5:0]          window;
  logic [FFE_TAPS-1:0][SUM_BITS-1:0] gradient;
  logic [FFE_TAPS-1:0][SUM_BITS-1:0] gradient_base;
  logic [FFE_TAPS-1:0][SUM_BITS-1:0] gradient_sum;
  // One tap's window at a time: Icarus takes no part-select of a packed array element with a
  // loop index inside a function argument.
  logic [5:0]                        tap_window;
  logic [3:0]                        shift_left;
  logic                              holding;
  logic                              gradient_slot;

  // Multiples of the error shared by the 23 taps: e, 2e, -e and -2e. A 9-bit
  // e lies in [-256, 255], so -2e reaches 512 and needs 11 bits.
  logic signed [10:0]                error_times_one;
  logic signed [10:0]                error_times_two;
  logic signed [10:0]                error_times_minus_one;
  logic signed [10:0]                error_times_minus_two;

  // Window of the gradient step in lane 0: window[j] = x(s - j)
  always_comb begin
    for (int j = 0; j < FFE_TAPS; j++) begin
      if (j < 4) begin
        window[j] = quad_x[j];
      end else begin
        window[j] = x_history[j - 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|quad_valid) begin
      for (int j = 0; j < HISTORY; j++) begin
        x_history[j] <= window[j];
      end
    end
  end

  // Products from radix-4 Booth digits of x
  // x = d0 + 4 d1 + 16 d2 with d_i = -2 x[2i+1] + x[2i] + x[2i-1] (x[-1] = 0)
  // in {-2, -1, 0, 1, 2} covers every 6-bit x in [-32, 31]. Each digit selects
  // one shared multiple of e, and the three selected terms and the
  // accumulator go into one sum, so the 23 taps share the multiples and no
  // tap has a multiplier of its own. |e x| <= 8,192 for any 9-bit e, so the
  // sum equals the accumulator plus the exact product, as before.
  function automatic logic signed [10:0] booth_term(
    input logic [2:0]         digit_bits,
    input logic signed [10:0] times_one,
    input logic signed [10:0] times_two,
    input logic signed [10:0] times_minus_one,
    input logic signed [10:0] times_minus_two
  );
    case (digit_bits)
      3'b001, 3'b010: booth_term = times_one;
      3'b011:         booth_term = times_two;
      3'b100:         booth_term = times_minus_two;
      3'b101, 3'b110: booth_term = times_minus_one;
      default:        booth_term = '0;
    endcase
  endfunction

  // Accumulation, one gradient step per div4 cycle
  always_comb begin
    error_times_one = 11'($signed(grad_error));
    error_times_two = error_times_one <<< 1;
    error_times_minus_one = -error_times_one;
    error_times_minus_two = -error_times_two;
    for (int j = 0; j < FFE_TAPS; j++) begin
      tap_window = window[j];
      gradient_base[j] = grad_first ? '0 : gradient[j];
      gradient_sum[j] = gradient_base[j]
        + SUM_BITS'(booth_term({tap_window[1:0], 1'b0}, error_times_one, error_times_two,
                               error_times_minus_one, error_times_minus_two))
        + (SUM_BITS'(booth_term(tap_window[3:1], error_times_one, error_times_two,
                                error_times_minus_one, error_times_minus_two)) <<< 2)
        + (SUM_BITS'(booth_term(tap_window[5:3], error_times_one, error_times_two,
                                error_times_minus_one, error_times_minus_two)) <<< 4);
    end
  end

  always_ff @(posedge clk) begin
    if (grad_valid) begin
      for (int j = 0; j < FFE_TAPS; j++) begin
        gradient[j] <= gradient_sum[j];
      end
    end else if (shift_left != 4'd0) begin
      for (int j = 0; j < FFE_TAPS; j++) begin
        gradient[j] <= SUM_BITS'($signed(gradient[j]) >>> 1);
      end
    end
  end

  // After the block's last quad, shift by mu_ffe one bit a cycle. The shift
  // takes up to 15 div4 cycles; the next block's first gradient step comes
  // at least 80 core cycles (20 div4 cycles) after the last quad.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_left <= '0;
      holding <= 1'b0;
      gradient_slot <= 1'b0;
    end else begin
      if (|(quad_valid & quad_last)) begin
        shift_left <= block_mu_ffe;
        holding <= 1'b1;
      end else if (!grad_valid && (shift_left != 4'd0)) begin
        shift_left <= shift_left - 4'd1;
      end
      if (grad_valid && grad_first) begin
        holding <= 1'b0;
        gradient_slot <= quad_slot;
      end
    end
  end

  // The finished update leaves when the next block's first gradient step
  // clears the accumulators.
  always_comb begin
    move = grad_valid && grad_first && holding;
    move_slot = gradient_slot;
  end

  for (genvar j = 0; j < FFE_TAPS; j++) begin : tap
    always_comb begin
      if ($signed(gradient[j]) > UPDATE_MAX) begin
        move_update[j] = 12'h7ff;
      end else if ($signed(gradient[j]) < UPDATE_MIN) begin
        move_update[j] = 12'h800;
      end else begin
        move_update[j] = gradient[j][11:0];
      end
    end
  end

  // Hold the assertions until a reset has been seen
  // Registers start at any value, and the reset can read high before its first edge.
  // Synthesis defines SYNTHESIS and builds nothing of this block.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The shift by mu_ffe ends before the next block's first gradient step
  shift_done_in_time: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !grad_valid || (shift_left == 4'd0));
`endif

endmodule
