// Post-filter and sub-block split

module anthem_pf (
  input  logic clk_core,
  input  logic clk_div2,
  input  logic rst_core_n,
  input  logic rst_div2_n,
  input  logic [1:0] div_phase,
  input  logic z_valid,
  input  logic [7:0] z_data,
  input  logic [8:0] z_index,
  input  logic z_abort,
  input  logic [7:0] p_next,
  input  logic [1:0] blk_num,
  output logic ya_valid,
  output logic ya_first,
  output logic [17:0] ya_pair,
  output logic [7:0] ya_p,
  output logic ya_bank,
  output logic ya_abort,
  output logic yb_valid,
  output logic yb_first,
  output logic [17:0] yb_pair,
  output logic [7:0] yb_p,
  output logic yb_bank,
  output logic yb_abort
);

  // One transfer to the half-rate side: a pair of z or an abort token
  typedef struct packed {
    logic is_pair;
    logic current;
    logic first;
    logic sub_b;
    logic abort_a;
    logic abort_b;
    logic bank;
    logic [7:0] p;
    logic [7:0] z_odd;
    logic [7:0] z_even;
  } transfer_t;

  // Core side
  logic [7:0] even_sample;
  logic even_held;
  logic sent_a;
  logic sent_b;
  logic [7:0] block_p;
  logic block_bank;
  transfer_t queue_head;
  transfer_t queue_tail;
  logic head_valid;
  logic tail_valid;

  logic attempt_start;
  logic pair_done;
  logic pop;
  logic popped_current;
  logic popped_a;
  logic popped_b;
  logic push_token;
  transfer_t token;
  transfer_t pair;
  logic keep_head;
  logic keep_tail;
  transfer_t head_next;
  transfer_t tail_next;
  logic head_valid_next;
  logic tail_valid_next;
  logic queue_overflow;

  // Half-rate side
  transfer_t capture;
  logic capture_valid;
  logic signed [7:0] last_odd;
  logic signed [7:0] previous_odd;
  logic signed [15:0] product_even;
  logic signed [15:0] product_odd;
  logic signed [8:0] y_even;
  logic signed [8:0] y_odd;

  // Classify the z word
  always_comb begin
    attempt_start = z_valid && (z_index == 9'd0);
    pair_done = z_valid && z_index[0] && even_held;
  end

  // Hold the even sample
  // An abort drops an incomplete pair. A sample 0 in the abort cycle belongs to the next attempt.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      even_held <= 1'b0;
    end else if (z_valid && !z_index[0]) begin
      even_held <= 1'b1;
    end else if (pair_done || z_abort) begin
      even_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (z_valid && !z_index[0]) begin
      even_sample <= z_data;
    end
  end

  // Take the block's p and bank at sample 0
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      block_p <= '0;
      block_bank <= 1'b0;
    end else if (attempt_start) begin
      block_p <= p_next;
      block_bank <= blk_num[0];
    end
  end

  // Form the transfers
  // The half-rate edge that ends a cycle with div_phase[0] = 1 takes the queue head.
  always_comb begin
    pop = div_phase[0] && head_valid;
    popped_current = pop && queue_head.is_pair && queue_head.current;
    popped_a = popped_current && !queue_head.sub_b;
    popped_b = popped_current && queue_head.sub_b;

    token = '0;
    token.abort_a = sent_a || popped_a;
    token.abort_b = sent_b || popped_b;
    push_token = z_abort && (token.abort_a || token.abort_b);

    pair = '0;
    pair.is_pair = 1'b1;
    pair.current = 1'b1;
    pair.first = (z_index[7:1] == 7'd0);
    pair.sub_b = z_index[8];
    pair.bank = block_bank;
    pair.p = block_p;
    pair.z_odd = z_data;
    pair.z_even = even_sample;
  end

  // Track what the half-rate side has of the current attempt
  // A decoder drops the sub-block it received last on a token, so a token goes only to a decoder
  // that has received a pair of the aborted attempt.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || z_abort || attempt_start) begin
      sent_a <= 1'b0;
      sent_b <= 1'b0;
    end else begin
      sent_a <= sent_a || popped_a;
      sent_b <= sent_b || popped_b;
    end
  end

  // Update the two-entry queue: pop, drop the aborted attempt's pairs, push
  // Pairs of an aborted attempt that are still queued are dropped, since their decoder would drop them anyway.
  always_comb begin
    keep_head = head_valid && !pop && !(z_abort && queue_head.is_pair && queue_head.current);
    keep_tail = tail_valid && !(z_abort && queue_tail.is_pair && queue_tail.current);

    head_next = queue_head;
    tail_next = queue_tail;
    head_valid_next = 1'b0;
    tail_valid_next = 1'b0;
    queue_overflow = 1'b0;

    if (keep_head) begin
      head_valid_next = 1'b1;
    end

    if (keep_tail) begin
      if (!head_valid_next) begin
        head_next = queue_tail;
        head_valid_next = 1'b1;
      end else begin
        tail_valid_next = 1'b1;
      end
    end

    if (push_token) begin
      if (!head_valid_next) begin
        head_next = token;
        head_valid_next = 1'b1;
      end else if (!tail_valid_next) begin
        tail_next = token;
        tail_valid_next = 1'b1;
      end else begin
        queue_overflow = 1'b1;
      end
    end

    if (pair_done) begin
      if (!head_valid_next) begin
        head_next = pair;
        head_valid_next = 1'b1;
      end else if (!tail_valid_next) begin
        tail_next = pair;
        tail_valid_next = 1'b1;
      end else begin
        queue_overflow = 1'b1;
      end
    end

    // A new attempt makes every queued pair an earlier one
    if (attempt_start) begin
      head_next.current = 1'b0;
      tail_next.current = 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  always_ff @(posedge clk_core) begin
    queue_head <= head_next;
    queue_tail <= tail_next;
  end

  // Hold the assertion until a reset has been seen
  // Registers start at any value, and rst_core_n can read high before its first edge.
  // Synthesis defines SYNTHESIS and builds nothing of this block.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that the queue never overflows
  always_ff @(posedge clk_core) begin
    if (rst_core_n && reset_seen) begin
      assert (!queue_overflow);
    end
  end
`endif

  // Capture the queue head on the half-rate edge
  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= head_valid;
    end
  end

  always_ff @(posedge clk_div2) begin
    capture <= queue_head;
  end

  // Filter the pair
  always_comb begin
    if (capture.first) begin
      previous_odd = '0;
    end else begin
      previous_odd = last_odd;
    end

    product_even = $signed(capture.p) * previous_odd;
    product_odd = $signed(capture.p) * $signed(capture.z_even);
    y_even = 9'($signed(capture.z_even)) + 9'((product_even + 16'sd64) >>> 7);
    y_odd = 9'($signed(capture.z_odd)) + 9'((product_odd + 16'sd64) >>> 7);
  end

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      last_odd <= '0;
    end else if (capture_valid && capture.is_pair) begin
      last_odd <= capture.z_odd;
    end
  end

  // Send pairs and tokens to the decoders
  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      ya_valid <= 1'b0;
      ya_abort <= 1'b0;
      yb_valid <= 1'b0;
      yb_abort <= 1'b0;
    end else begin
      ya_valid <= capture_valid && capture.is_pair && !capture.sub_b;
      ya_abort <= capture_valid && !capture.is_pair && capture.abort_a;
      yb_valid <= capture_valid && capture.is_pair && capture.sub_b;
      yb_abort <= capture_valid && !capture.is_pair && capture.abort_b;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (capture_valid && capture.is_pair && !capture.sub_b) begin
      ya_first <= capture.first;
      ya_pair <= {y_odd, y_even};
      ya_p <= capture.p;
      ya_bank <= capture.bank;
    end

    if (capture_valid && capture.is_pair && capture.sub_b) begin
      yb_first <= capture.first;
      yb_pair <= {y_odd, y_even};
      yb_p <= capture.p;
      yb_bank <= capture.bank;
    end
  end

endmodule
