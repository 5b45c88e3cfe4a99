// Viterbi add-compare-select

module anthem_vit_acs (
  input  logic                  clk,
  input  logic                  metric_valid,
  input  logic                  metric_first,
  input  logic [6:0][6:0][15:0] metric,
  output logic [15:0][17:0]     path_metric,
  output logic [31:0]           survivor_word
);

  logic [15:0][17:0] previous_metric;
  logic [15:0][17:0] next_metric;

  // Order path metrics modulo 2^18: u < v when (u - v) mod 2^18 >= 2^17
  function automatic logic precedes(input logic [17:0] u, input logic [17:0] v);
    logic [17:0] difference;
    difference = u - v;
    return difference[17];
  endfunction

  // Start every sub-block from zero metrics
  always_comb begin
    for (int state = 0; state < 16; state++) begin
      if (metric_first) begin
        previous_metric[state] = 18'd0;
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

    logic [3:0][17:0] candidate;
    logic low_pick;
    logic high_pick;
    logic [3:0] cross_pick;
    logic high_wins;

    for (genvar j = 0; j < 4; j++) begin : g_candidate
      assign candidate[j] = previous_metric[4 * D1 + j] + {{2{metric[D0 + D1][D1 + j][15]}}, metric[D0 + D1][D1 + j]};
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
