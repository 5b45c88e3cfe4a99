// Viterbi traceback and reversal banks

module anthem_vit_traceback (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              start_bank,
  input  logic [15:0][17:0] path_metric,
  output logic              read_request,
  output logic [7:0]        read_address,
  input  logic              read_returned,
  input  logic [31:0]       read_data,
  output logic [447:0]      rev0,
  output logic [447:0]      rev1
);

  // Cycle k after start (start is k = 0, path_metric holds the final metrics only then):
  //   k = 0 .. 238    read request for step 255 - k (the survivors of step 16 and below lead
  //                   only to decisions that are not sent)
  //   k = 0, 1        best final metric, four groups and then one winner
  //   k = 3 .. 241    survivor word of step 258 - k is registered, state moves to step 257 - k
  //   k = 19 .. 242   decision of step 258 - k goes to bank entry 242 - k
  localparam int LAST_READ = 238;
  localparam int FIRST_DECISION = 19;
  localparam int LAST_DECISION = 242;

  logic active;
  logic [7:0] count;
  logic [7:0] cycle_index;
  logic bank;
  logic [3:0][17:0] group_best_metric;
  logic [3:0][1:0] group_best_index;
  logic [3:0][17:0] group_metric;
  logic [3:0][1:0] group_index;
  logic [3:0] best_state;
  logic [31:0] survivor_word;
  logic word_valid;
  logic [3:0] state;
  logic decision_write;
  logic [7:0] decision_index;
  logic [13:0] row_select;
  logic [15:0] column_select;
  logic [223:0] entry_write;

  // Order path metrics modulo 2^18, as in the add-compare-select
  function automatic logic precedes(input logic [17:0] u, input logic [17:0] v);
    logic [17:0] difference;
    difference = u - v;
    return difference[17];
  endfunction

  // Count the traceback cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= 8'd0;
    end else if (start) begin
      active <= 1'b1;
      count <= 8'd1;
    end else if (active) begin
      count <= count + 8'd1;
      if (count == 8'(LAST_DECISION)) begin
        active <= 1'b0;
      end
    end
  end

  // Latch the reversal bank
  always_ff @(posedge clk) begin
    if (start) begin
      bank <= start_bank;
    end
  end

  // Index the cycle from start
  always_comb begin
    if (active) begin
      cycle_index = count;
    end else begin
      cycle_index = 8'd0;
    end
  end

  // Read the survivors from step 255 down
  assign read_request = (start | active) & (cycle_index <= 8'(LAST_READ));
  assign read_address = ~cycle_index;

  // Keep the best final metric of each group of four
  // The specification scans s = 0 to 15 and replaces the best only on a strictly smaller metric.
  // Every state is reached from every state two steps back, so the final metrics lie within two
  // steps' branch-metric spread (at most 2 x 24,480 over all p and y) of each other. The modulo
  // order is then a total order on them, and a tree that keeps the lower index on a tie returns
  // the same state as the scan.
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic low_pick;
      logic high_pick;
      logic [17:0] low_best;
      logic [17:0] high_best;
      low_pick = precedes(path_metric[4 * group + 1], path_metric[4 * group]);
      high_pick = precedes(path_metric[4 * group + 3], path_metric[4 * group + 2]);
      low_best = low_pick ? path_metric[4 * group + 1] : path_metric[4 * group];
      high_best = high_pick ? path_metric[4 * group + 3] : path_metric[4 * group + 2];
      if (precedes(high_best, low_best)) begin
        group_best_metric[group] = high_best;
        group_best_index[group] = {1'b1, high_pick};
      end else begin
        group_best_metric[group] = low_best;
        group_best_index[group] = {1'b0, low_pick};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      group_metric <= group_best_metric;
      group_index <= group_best_index;
    end
  end

  // Pick the best of the four groups
  always_comb begin
    logic low_pick;
    logic high_pick;
    logic [17:0] low_best;
    logic [17:0] high_best;
    logic [3:0] low_state;
    logic [3:0] high_state;
    low_pick = precedes(group_metric[1], group_metric[0]);
    high_pick = precedes(group_metric[3], group_metric[2]);
    low_best = low_pick ? group_metric[1] : group_metric[0];
    high_best = high_pick ? group_metric[3] : group_metric[2];
    low_state = low_pick ? {2'd1, group_index[1]} : {2'd0, group_index[0]};
    high_state = high_pick ? {2'd3, group_index[3]} : {2'd2, group_index[2]};
    if (precedes(high_best, low_best)) begin
      best_state = high_state;
    end else begin
      best_state = low_state;
    end
  end

  // Register the survivor word in the cycle after the read
  always_ff @(posedge clk) begin
    if (read_returned) begin
      survivor_word <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_returned;
    end
  end

  // Follow the survivors back, s = 4 (s & 3) + survivor(n, s)
  always_ff @(posedge clk) begin
    if (active && (count == 8'd1)) begin
      state <= best_state;
    end else if (word_valid) begin
      state <= {state[1:0], survivor_word[2 * state +: 2]};
    end
  end

  // Select the bank entry of the decision
  assign decision_write = active & (count >= 8'(FIRST_DECISION));
  assign decision_index = 8'(LAST_DECISION) - count;

  always_comb begin
    for (int row = 0; row < 14; row++) begin
      row_select[row] = decision_write & (decision_index[7:4] == 4'(row));
    end
    for (int column = 0; column < 16; column++) begin
      column_select[column] = (decision_index[3:0] == 4'(column));
    end
    for (int entry = 0; entry < 224; entry++) begin
      entry_write[entry] = row_select[entry / 16] & column_select[entry % 16];
    end
  end

  // Write the decision d = s >> 2
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 224; entry++) begin
      if (entry_write[entry] && !bank) begin
        rev0[2 * entry +: 2] <= state[3:2];
      end
      if (entry_write[entry] && bank) begin
        rev1[2 * entry +: 2] <= state[3:2];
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

  // A pass ends at least 256 cycles after the previous one
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(start && active));
`endif

endmodule
