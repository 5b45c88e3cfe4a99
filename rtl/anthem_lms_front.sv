// LMS error samples and quad packing

module anthem_lms_front #(
  parameter int FFE_TAPS = 23
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       div_phase,
  input  logic             lms_valid,
  input  logic [1:0]       lms_dec,
  input  logic [7:0]       lms_step,
  input  logic             lms_sub,
  input  logic [1:0]       lms_num,
  input  logic [5:0]       hist_x,
  input  logic [7:0]       hist_z,
  output logic [3:0]       quad_valid,
  output logic [3:0][8:0]  quad_error,
  output logic [3:0][1:0]  quad_dec,
  output logic [3:0][5:0]  quad_x,
  output logic [3:0]       quad_count_error,
  output logic [3:0]       quad_count_sign,
  output logic [3:0]       quad_first,
  output logic [3:0]       quad_last,
  output logic [1:0]       quad_num,
  output logic             grad_valid,
  output logic [8:0]       grad_error,
  output logic             grad_first
);

  localparam int CENTRE = (FFE_TAPS - 1) / 2;
  localparam logic [7:0] GRAD_STEP_FIRST = 8'(16 + CENTRE);
  localparam logic [7:0] GRAD_STEP_LAST = 8'(239 - CENTRE);
  localparam logic [7:0] WINDOW_STEP_FIRST = 8'(16 + 2 * CENTRE);
  localparam logic [1:0] GRAD_STEP_PHASE = 2'(CENTRE % 4);
  localparam logic [1:0] WINDOW_STEP_PHASE = 2'((2 * CENTRE) % 4);

  // Quads are taken by the div4 edge after a phase-3 cycle, so lane 0 holds
  // the record pushed at the end of a phase-2 cycle. Each block's stream is
  // delayed by 0 to 3 cycles so that every gradient step (window end
  // 16 + 2C + 4k) lands in lane 0; then the div4 window is fixed.
  logic [1:0]  align_delay;
  logic        stream_first;

  // Step flags, decoded at the input so the delay line carries bits only
  logic        in_count_error;
  logic        in_count_sign;
  logic        in_first;
  logic        in_last;
  logic        in_grad_step;
  logic        in_window_step;
  logic        in_window_first;

  logic [3:0]       stage_valid;
  logic [3:0][1:0]  stage_dec;
  logic [3:0][1:0]  stage_num;
  logic [3:0][5:0]  stage_x;
  logic [3:0][8:0]  stage_error;
  logic [3:0]       stage_count_error;
  logic [3:0]       stage_count_sign;
  logic [3:0]       stage_first;
  logic [3:0]       stage_last;
  logic [3:0]       stage_grad_step;
  logic [3:0]       stage_window_step;
  logic [3:0]       stage_window_first;

  logic        aligned_valid;
  logic [1:0]  aligned_dec;
  logic [1:0]  aligned_num;
  logic [5:0]  aligned_x;
  logic [8:0]  aligned_error;
  logic        aligned_count_error;
  logic        aligned_count_sign;
  logic        aligned_first;
  logic        aligned_last;
  logic        aligned_grad_step;
  logic        aligned_window_step;
  logic        aligned_window_first;

  logic [1:0]  previous_dec;
  logic [2:0]  level_sum;
  logic [8:0]  in_error;
  logic [8:0]  error_ring [4];
  logic [1:0]  ring_write;
  logic [1:0]  ring_read;

  // Alignment for the next stream, set as its first decision arrives
  assign stream_first = lms_valid && !lms_sub && (lms_step == 8'd16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_delay <= '0;
    end else if (stream_first) begin
      align_delay <= 2'd1 - div_phase - 2'(2 * CENTRE);
    end
  end

  // Step flags
  always_comb begin
    in_count_error = lms_step >= 8'd17;
    in_count_sign = lms_step >= 8'd18;
    in_first = !lms_sub && (lms_step == 8'd16);
    in_last = lms_sub && (lms_step == 8'd239);
    in_grad_step = (lms_step >= GRAD_STEP_FIRST) && (lms_step <= GRAD_STEP_LAST) && (lms_step[1:0] == GRAD_STEP_PHASE);
    in_window_step = (lms_step >= WINDOW_STEP_FIRST) && (lms_step[1:0] == WINDOW_STEP_PHASE);
    in_window_first = !lms_sub && (lms_step == WINDOW_STEP_FIRST);
  end

  // Error against the 1+D target: e_z = z - 16 (a(n) + a(n-1)) with a = 2d - 3
  always_comb begin
    level_sum = {1'b0, lms_dec} + {1'b0, previous_dec};
    in_error = {hist_z[7], hist_z} + 9'd96 - {1'b0, level_sum, 5'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_dec <= '0;
    end else if (lms_valid) begin
      previous_dec <= lms_dec;
    end
  end

  // Input stage and delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], lms_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_dec <= {stage_dec[2:0], lms_dec};
    stage_num <= {stage_num[2:0], lms_num};
    stage_x <= {stage_x[2:0], hist_x};
    stage_error <= {stage_error[2:0], in_error};
    stage_count_error <= {stage_count_error[2:0], in_count_error};
    stage_count_sign <= {stage_count_sign[2:0], in_count_sign};
    stage_first <= {stage_first[2:0], in_first};
    stage_last <= {stage_last[2:0], in_last};
    stage_grad_step <= {stage_grad_step[2:0], in_grad_step};
    stage_window_step <= {stage_window_step[2:0], in_window_step};
    stage_window_first <= {stage_window_first[2:0], in_window_first};
  end

  always_comb begin
    aligned_valid = stage_valid[align_delay];
    aligned_dec = stage_dec[align_delay];
    aligned_num = stage_num[align_delay];
    aligned_x = stage_x[align_delay];
    aligned_error = stage_error[align_delay];
    aligned_count_error = stage_count_error[align_delay];
    aligned_count_sign = stage_count_sign[align_delay];
    aligned_first = stage_first[align_delay];
    aligned_last = stage_last[align_delay];
    aligned_grad_step = stage_grad_step[align_delay];
    aligned_window_step = stage_window_step[align_delay];
    aligned_window_first = stage_window_first[align_delay];
  end

  // Errors of the gradient steps wait C steps for the end of their window.
  // Writes come at steps 16 + C + 4k (27, 31, ..., 227) and reads at
  // 16 + 2C + 4k (38, 42, ..., 238), both from the aligned stage, so an entry
  // lives C = 11 steps whatever the divider phase. At most three entries are
  // live (after the writes at steps 35, 39, ...); the slot of step s is
  // written again at step s + 16, five steps after its read. Every error
  // written is read in order before the sub-block ends, so four entries with
  // 2-bit pointers work as a FIFO.
  always_ff @(posedge clk) begin
    if (aligned_valid && aligned_grad_step) begin
      error_ring[ring_write] <= aligned_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_write <= '0;
      ring_read <= '0;
    end else begin
      if (aligned_valid && aligned_grad_step) begin
        ring_write <= ring_write + 2'd1;
      end
      if (aligned_valid && aligned_window_step) begin
        ring_read <= ring_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grad_valid <= 1'b0;
      grad_first <= 1'b0;
    end else begin
      grad_valid <= aligned_valid && aligned_window_step;
      grad_first <= aligned_valid && aligned_window_first;
    end
  end

  always_ff @(posedge clk) begin
    grad_error <= error_ring[ring_read];
  end

  // Quad of step records, newest in lane 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= '0;
      quad_first <= '0;
      quad_last <= '0;
      quad_num <= '0;
    end else begin
      quad_valid <= {quad_valid[2:0], aligned_valid};
      quad_first <= {quad_first[2:0], aligned_valid && aligned_first};
      quad_last <= {quad_last[2:0], aligned_valid && aligned_last};
      if (aligned_valid) begin
        quad_num <= aligned_num;
      end
    end
  end

  always_ff @(posedge clk) begin
    quad_error <= {quad_error[2:0], aligned_error};
    quad_dec <= {quad_dec[2:0], aligned_dec};
    quad_x <= {quad_x[2:0], aligned_x};
    quad_count_error <= {quad_count_error[2:0], aligned_count_error};
    quad_count_sign <= {quad_count_sign[2:0], aligned_count_sign};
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

  // Gradient steps meet the div4 edge in lane 0
  window_in_lane0: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(aligned_valid && aligned_window_step) || (div_phase == 2'd2));

  // Live entries of the error ring: a write never finds the four entries
  // live and a read never finds none. The schedule keeps at most three.
  int ring_live = 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_live <= 0;
    end else begin
      ring_live <= ring_live + int'(aligned_valid && aligned_grad_step) - int'(aligned_valid && aligned_window_step);
    end
  end

  ring_no_overwrite: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(aligned_valid && aligned_grad_step) || (ring_live < 4));
  ring_no_underrun: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(aligned_valid && aligned_window_step) || (ring_live > 0));
`endif

endmodule
