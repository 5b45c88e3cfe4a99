// Viterbi add-compare-select

module anthem_vit_acs (
  input  logic                  clk,
  input  logic                  metric_valid,
  input  logic [3:0]            metric_first,
  input  logic [6:0][6:0][15:0] metric,
  output logic [15:0][16:0]     path_metric,
  output logic [31:0]           survivor_word
);

  logic [15:0][16:0] previous_metric;
  logic [15:0][16:0] next_metric;

  // Hold path metrics modulo 2^17 and order them: u < v when (u - v) mod 2^17 >= 2^16
  // The order is exact when the two metrics differ by less than 2^16. Over every p in [-128, 127]
  // and y in [-256, 255], the 16 path metrics lie within 48,962 of each other after a step (every
  // state is reached from every state two steps back, and a step's branch metrics lie within
  // 24,481) and the four candidates of one state within 55,773 (paths of three steps with d0 and
  // d1 fixed). These bounds count each floor term of a branch metric as up to 1; the maxima over
  // integer y are 48,960 and 55,770. Both are below 2^16 = 65,536, so every compare here and in
  // the traceback decides as with exact metrics, ties included. No compare reads an absolute
  // metric, so the metrics wrap freely and need no normalization. The branch metric (16 bits
  // signed) is sign-extended by one bit.
  function automatic logic precedes(input logic [16:0] u, input logic [16:0] v);
    logic [16:0] difference;
    difference = u - v;
    return difference[16];
  endfunction

  // Start every sub-block from zero metrics
  // Copy q of the step-0 flag zeroes the metrics of states 4q to 4q + 3.
  always_comb begin
    for (int state = 0; state < 16; state++) begin
      if (metric_first[state / 4]) begin
        previous_metric[state] = 17'd0;
      end else begin
        previous_metric[state] = path_metric[state];
      end
    end
  end

  // Build one unit per state s = 4 d0 + d1, candidate j from predecessor 4 d1 + j
  // The branch of (d0, d1, j) belongs to class alpha = d0 + d1 - 3, beta = d1 + j - 3.
  for (genvar state = 0; state < 16; state++) begin : g_state
    localparam int D0 = state / 4;
    localparam int D1 = state % 4;

    logic [3:0][16:0] candidate;
    logic low_pick;
    logic high_pick;
    logic [3:0] cross_pick;
    logic high_wins;

    for (genvar j = 0; j < 4; j++) begin : g_candidate
      assign candidate[j] = previous_metric[4 * D1 + j] + {metric[D0 + D1][D1 + j][15], metric[D0 + D1][D1 + j]};
    end

    // Compare in the order of the specification
    // The second compare, cand_j23 < cand_j01, is taken from the four cross compares made in
    // parallel with the first two, so the recursion holds one compare instead of two.
    assign low_pick = precedes(candidate[1], candidate[0]);
    assign high_pick = precedes(candidate[3], candidate[2]);
    assign cross_pick[0] = precedes(candidate[2], candidate[0]);
    assign cross_pick[1] = precedes(candidate[2], candidate[1]);
    assign cross_pick[2] = precedes(candidate[3], candidate[0]);
    assign cross_pick[3] = precedes(candidate[3], candidate[1]);
    assign high_wins = cross_pick[{high_pick, low_pick}];

    always_comb begin
      if (high_wins) begin
        next_metric[state] = candidate[{1'b1, high_pick}];
        survivor_word[2 * state +: 2] = {1'b1, high_pick};
      end else begin
        next_metric[state] = candidate[{1'b0, low_pick}];
        survivor_word[2 * state +: 2] = {1'b0, low_pick};
      end
    end
  end

  // Register the path metrics
  // It holds after the last step, so the traceback reads the final metrics in the next cycle.
  always_ff @(posedge clk) begin
    if (metric_valid) begin
      path_metric <= next_metric;
    end
  end

endmodule
