// Viterbi traceback and reversal banks

module anthem_vit_traceback (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              start_bank,
  input  logic [15:0][16:0] path_metric,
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
  //   k = 19 .. 242   decision of step 258 - k shifts into the bank
  localparam int LAST_READ = 238;
  localparam int FIRST_DECISION = 19;
  localparam int LAST_DECISION = 242;

  logic active;
  logic [7:0] count;
  logic [7:0] cycle_index;
  logic bank;
  logic [3:0][16:0] group_best_metric;
  logic [3:0][1:0] group_best_index;
  logic [3:0][16:0] group_metric;
  logic [3:0][1:0] group_index;
  logic [3:0] best_state;
  logic [31:0] survivor_word;
  logic word_valid;
  logic [3:0] state;
  logic decision_write;

  // Order path metrics modulo 2^17, as in the add-compare-select
  // The final metrics lie within 48,962 of each other, below 2^16, so the order is exact.
  function automatic logic precedes(input logic [16:0] u, input logic [16:0] v);
    logic [16:0] difference;
    difference = u - v;
    return difference[16];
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
      logic [16:0] low_best;
      logic [16:0] high_best;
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
    logic [16:0] low_best;
    logic [16:0] high_best;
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

  // Shift the decisions into the bank, d = s >> 2
  // The steps come from 239 down to 16, 224 in all, and each shift moves the bank up by two
  // bits, so after the last shift step 16 + i sits at bits [2i+1:2i], where an addressed write
  // puts it. A bank has one enable, so synthesis gives it one clock gate and no per-bit hold
  // multiplexer or write decode. From the first shift to the last, every word of the bank mixes
  // two blocks, where an addressed write changes only the entries written so far, so u_out must
  // not read the bank inside that window (assertion below). At FFE_TAPS = 23 the bench measures,
  // in core cycles after w_sob, shifts in 583 to 1,030 and u_out's chunk loads in 1,150 to 1,358
  // for decoder A, and 839 to 1,286 and 1,374 to 1,582 for decoder B. A bank's next window is
  // that of the block two later, whose w_sob comes at least 1,024 cycles later: it starts at
  // least 249 (A) or 281 (B) cycles after the bank's last load.
  assign decision_write = active & (count >= 8'(FIRST_DECISION));

  always_ff @(posedge clk) begin
    if (decision_write && !bank) begin
      rev0 <= {rev0[445:0], state[3:2]};
    end
    if (decision_write && bank) begin
      rev1 <= {rev1[445:0], state[3:2]};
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

  // u_out reads no bank inside its write window
  // A bank mixes two blocks after its first shift (end of k = 19) and up to its last (end of
  // k = 242), so in the cycles k = 20 to 242. u_out loads a chunk of a bank on a clk_core edge
  // with chunk_load, and chunk_bank_select names the bank: bits 1:0 banks 0 and 1 of u_vit_a,
  // bits 3:2 those of u_vit_b. u_out is found upwards by its instance name and this decoder by
  // its own instance path, so the check runs only inside anthem_mlse and fails elsewhere.
  logic [1:0] bank_mixed;
  logic in_decoder_a;
  logic in_decoder_b;
  logic [1:0] own_bank_select;

  assign bank_mixed[0] = active && (count > 8'(FIRST_DECISION)) && !bank;
  assign bank_mixed[1] = active && (count > 8'(FIRST_DECISION)) && bank;

  initial begin
    string instance_path;
    instance_path = $sformatf("%m");
    in_decoder_a = 1'b0;
    in_decoder_b = 1'b0;
    for (int i = 0; i + 7 <= instance_path.len(); i++) begin
      in_decoder_a |= (instance_path.substr(i, i + 6) == "u_vit_a");
      in_decoder_b |= (instance_path.substr(i, i + 6) == "u_vit_b");
    end
    assert (in_decoder_a != in_decoder_b);
  end

  assign own_bank_select = in_decoder_b ? u_out.chunk_bank_select[3:2] : u_out.chunk_bank_select[1:0];

  assert property (@(posedge u_out.clk) disable iff (!rst_n || !reset_seen)
    !(u_out.chunk_load && ((own_bank_select & bank_mixed) != 2'b00)));
`endif

endmodule
