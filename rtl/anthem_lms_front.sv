// LMS error samples and quad packing

module anthem_lms_front #(
  parameter int FFE_TAPS = 31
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
  localparam logic [7:0] CENTRE_STEPS = 8'(CENTRE);

  // Quads are taken by the div4 edge after a phase-3 cycle, so lane 0 holds
  // the record pushed at the end of a phase-2 cycle. Each block's stream is
  // delayed by 0 to 3 cycles so that every gradient step (window end
  // 16 + 2C + 4k) lands in lane 0; then the div4 window is fixed.
  logic [1:0]  align_delay;
  logic        stream_first;

  logic [3:0]       stage_valid;
  logic [3:0][1:0]  stage_dec;
  logic [3:0][7:0]  stage_step;
  logic [3:0]       stage_sub;
  logic [3:0][1:0]  stage_num;
  logic [3:0][5:0]  stage_x;
  logic [3:0][7:0]  stage_z;

  logic        sel_valid;
  logic [1:0]  sel_dec;
  logic [7:0]  sel_step;
  logic        sel_sub;
  logic [1:0]  sel_num;
  logic [5:0]  sel_x;
  logic [7:0]  sel_z;

  logic [1:0]  prev_dec;
  logic [2:0]  level_sum;
  logic [9:0]  error_wide;
  logic [8:0]  error;
  logic        grad_step;
  logic        window_step;
  logic [7:0]  window_centre;
  logic [8:0]  error_ring [8];

  // Alignment for the next stream, set as its first decision arrives
  assign stream_first = lms_valid && !lms_sub && (lms_step == 8'd16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_delay <= '0;
    end else if (stream_first) begin
      align_delay <= 2'd1 - div_phase - 2'(2 * CENTRE);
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
    stage_step <= {stage_step[2:0], lms_step};
    stage_sub <= {stage_sub[2:0], lms_sub};
    stage_num <= {stage_num[2:0], lms_num};
    stage_x <= {stage_x[2:0], hist_x};
    stage_z <= {stage_z[2:0], hist_z};
  end

  always_comb begin
    sel_valid = stage_valid[align_delay];
    sel_dec = stage_dec[align_delay];
    sel_step = stage_step[align_delay];
    sel_sub = stage_sub[align_delay];
    sel_num = stage_num[align_delay];
    sel_x = stage_x[align_delay];
    sel_z = stage_z[align_delay];
  end

  // Error against the 1+D target: e_z = z - 16 (a(n) + a(n-1)) with a = 2d - 3
  always_comb begin
    level_sum = {1'b0, sel_dec} + {1'b0, prev_dec};
    error_wide = {{2{sel_z[7]}}, sel_z} + 10'd96 - {2'b00, level_sum, 5'd0};
    error = error_wide[8:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_dec <= '0;
    end else if (sel_valid) begin
      prev_dec <= sel_dec;
    end
  end

  // Errors of the gradient steps wait C steps for the end of their window
  always_comb begin
    grad_step = (sel_step >= GRAD_STEP_FIRST) && (sel_step <= GRAD_STEP_LAST) && (sel_step[1:0] == GRAD_STEP_PHASE);
    window_step = (sel_step >= WINDOW_STEP_FIRST) && (sel_step[1:0] == WINDOW_STEP_PHASE);
    window_centre = sel_step - CENTRE_STEPS;
  end

  always_ff @(posedge clk) begin
    if (sel_valid && grad_step) begin
      error_ring[sel_step[4:2]] <= error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grad_valid <= 1'b0;
      grad_first <= 1'b0;
    end else begin
      grad_valid <= sel_valid && window_step;
      grad_first <= sel_valid && !sel_sub && (sel_step == WINDOW_STEP_FIRST);
    end
  end

  always_ff @(posedge clk) begin
    grad_error <= error_ring[window_centre[4:2]];
  end

  // Quad of step records, newest in lane 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= '0;
      quad_first <= '0;
      quad_last <= '0;
      quad_num <= '0;
    end else begin
      quad_valid <= {quad_valid[2:0], sel_valid};
      quad_first <= {quad_first[2:0], sel_valid && !sel_sub && (sel_step == 8'd16)};
      quad_last <= {quad_last[2:0], sel_valid && sel_sub && (sel_step == 8'd239)};
      if (sel_valid) begin
        quad_num <= sel_num;
      end
    end
  end

  always_ff @(posedge clk) begin
    quad_error <= {quad_error[2:0], error};
    quad_dec <= {quad_dec[2:0], sel_dec};
    quad_x <= {quad_x[2:0], sel_x};
    quad_count_error <= {quad_count_error[2:0], sel_step >= 8'd17};
    quad_count_sign <= {quad_count_sign[2:0], sel_step >= 8'd18};
  end

  // Gradient steps meet the div4 edge in lane 0
  window_in_lane0: assert property (@(posedge clk) disable iff (!rst_n) !(sel_valid && window_step) || (div_phase == 2'd2));

endmodule
