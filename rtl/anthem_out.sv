// East output release

module anthem_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         blk_start,
  input  logic [1:0]   blk_num,
  input  logic [3:0]   blk_fe,
  input  logic         blk_abort,
  input  logic         blk_done,
  input  logic [447:0] rev_a0,
  input  logic [447:0] rev_a1,
  input  logic [447:0] rev_b0,
  input  logic [447:0] rev_b1,
  input  logic [8:0]   st_err_count,
  input  logic [8:0]   st_occ0,
  input  logic [8:0]   st_occ1,
  input  logic [8:0]   st_occ2,
  input  logic [8:0]   st_occ3,
  input  logic         st_fail,
  input  logic [7:0]   st_p,
  input  logic         st_valid,
  output logic [1:0]   e_dec,
  output logic         e_valid,
  output logic         e_sob,
  output logic         e_stat,
  output logic         lms_valid,
  output logic [1:0]   lms_dec,
  output logic [7:0]   lms_step,
  output logic         lms_sub,
  output logic [1:0]   lms_num,
  output logic         hist_start,
  output logic [1:0]   hist_num
);

  // Release schedule. blk_start is w_sob + 2. The head entry falls due at
  // w_sob + 1138, the release counter is 0 at w_sob + 1139, u_hist gets its
  // start at w_sob + 1140 (12 cycles of read lead), chunk 0 and the record
  // load at the end of w_sob + 1150, and e_sob leaves at w_sob + 1152.
  localparam logic [10:0] RELEASE_AGE = 11'd1136;
  localparam logic [8:0]  RELEASE_HIST = 9'd0;
  localparam logic [8:0]  RELEASE_LOAD = 9'd11;
  localparam logic [8:0]  RELEASE_EAST_FIRST = 9'd12;
  localparam logic [8:0]  RELEASE_EAST_LAST = 9'd491;
  localparam logic [8:0]  DECISIONS = 9'd448;

  logic [10:0] cycle_count;
  logic [2:0][10:0] queue_stamp;
  logic [2:0][1:0]  queue_num;
  logic [2:0][3:0]  queue_fe;
  logic [1:0]  queue_count;
  logic        attempt_open;

  logic [2:0][10:0] next_stamp;
  logic [2:0][1:0]  next_num;
  logic [2:0][3:0]  next_fe;
  logic [1:0]  next_count;
  logic [10:0] head_age;
  logic        release_due;

  logic        release_active;
  logic [8:0]  release_count;
  logic [1:0]  release_num;
  logic [3:0]  release_fe;

  logic        east_load;
  logic [8:0]  east_position;
  logic        decision_phase;
  logic        chunk_load;
  logic [13:0] chunk_word_select;
  logic [3:0]  chunk_bank_select;
  logic [3:0][31:0] bank_word;
  logic [31:0] chunk_data;
  logic [31:0] dec_chunk;
  logic [63:0] record;
  logic [7:0]  step_of_position;

  // Free-running cycle stamp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 11'd1;
    end
  end

  // Release queue: pop the due head, drop an aborted tail, push a new attempt
  always_comb begin
    next_stamp = queue_stamp;
    next_num = queue_num;
    next_fe = queue_fe;
    next_count = queue_count;
    head_age = cycle_count - queue_stamp[0];
    release_due = (queue_count != 2'd0) && (head_age == RELEASE_AGE);

    if (release_due) begin
      next_stamp[0] = queue_stamp[1];
      next_stamp[1] = queue_stamp[2];
      next_num[0] = queue_num[1];
      next_num[1] = queue_num[2];
      next_fe[0] = queue_fe[1];
      next_fe[1] = queue_fe[2];
      next_count = next_count - 2'd1;
    end

    // The open attempt is always the newest entry.
    if (blk_abort && attempt_open && (next_count != 2'd0)) begin
      next_count = next_count - 2'd1;
    end

    if (blk_start && (next_count != 2'd3)) begin
      next_stamp[next_count] = cycle_count;
      next_num[next_count] = blk_num;
      next_fe[next_count] = blk_fe;
      next_count = next_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      attempt_open <= 1'b0;
      queue_stamp <= '0;
      queue_num <= '0;
      queue_fe <= '0;
    end else begin
      queue_stamp <= next_stamp;
      queue_num <= next_num;
      queue_fe <= next_fe;
      queue_count <= next_count;
      if (blk_start) begin
        attempt_open <= 1'b1;
      end else if (blk_abort || blk_done) begin
        attempt_open <= 1'b0;
      end
    end
  end

  // Release counter of one block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_active <= 1'b0;
      release_count <= '0;
      release_num <= '0;
      release_fe <= '0;
    end else if (release_due) begin
      release_active <= 1'b1;
      release_count <= '0;
      release_num <= queue_num[0];
      release_fe <= queue_fe[0];
    end else if (release_active) begin
      release_count <= release_count + 9'd1;
      if (release_count == RELEASE_EAST_LAST) begin
        release_active <= 1'b0;
      end
    end
  end

  always_comb begin
    east_load = release_active && (release_count >= RELEASE_EAST_FIRST) && (release_count <= RELEASE_EAST_LAST);
    east_position = release_count - RELEASE_EAST_FIRST;
    decision_phase = east_position < DECISIONS;
    chunk_load = release_active && ((release_count == RELEASE_LOAD) || (east_load && decision_phase && (east_position[3:0] == 4'd15)));
    if (east_position < 9'd224) begin
      step_of_position = 8'(east_position + 9'd16);
    end else begin
      step_of_position = 8'(east_position - 9'd208);
    end
  end

  // Chunk of 16 decisions from the reversal bank. The banks are div2
  // registers that hold still through the release, so this wide mux is a
  // plain one-core-period path; one-hot selects keep it to an AND-OR tree.
  always_comb begin
    bank_word = '0;
    for (int w = 0; w < 14; w++) begin
      if (chunk_word_select[w]) begin
        bank_word[0] = bank_word[0] | rev_a0[32 * w +: 32];
        bank_word[1] = bank_word[1] | rev_a1[32 * w +: 32];
        bank_word[2] = bank_word[2] | rev_b0[32 * w +: 32];
        bank_word[3] = bank_word[3] | rev_b1[32 * w +: 32];
      end
    end
    chunk_data = '0;
    for (int b = 0; b < 4; b++) begin
      if (chunk_bank_select[b]) begin
        chunk_data = chunk_data | bank_word[b];
      end
    end
  end

  // Select order: words 0 to 13 of bank A, then of bank B, same parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_word_select <= 14'd1;
      chunk_bank_select <= '0;
    end else if (release_due) begin
      chunk_word_select <= 14'd1;
      chunk_bank_select <= queue_num[0][0] ? 4'b0010 : 4'b0001;
    end else if (chunk_load) begin
      chunk_word_select <= {chunk_word_select[12:0], chunk_word_select[13]};
      if (chunk_word_select[13]) begin
        chunk_bank_select <= {chunk_bank_select[1:0], 2'b00};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_load) begin
      dec_chunk <= chunk_data;
    end else if (east_load && decision_phase) begin
      dec_chunk <= dec_chunk >> 2;
    end
  end

  // Status record, most significant pair first
  always_ff @(posedge clk) begin
    if (release_active && (release_count == RELEASE_LOAD)) begin
      record <= {st_err_count, st_occ0, st_occ1, st_occ2, st_occ3, st_fail, release_fe, st_p, st_valid, 5'd0};
    end else if (east_load && !decision_phase) begin
      record <= record << 2;
    end
  end

  // East register stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_dec <= '0;
      e_valid <= 1'b0;
      e_sob <= 1'b0;
      e_stat <= 1'b0;
    end else begin
      e_valid <= east_load;
      e_sob <= east_load && (east_position == 9'd0);
      e_stat <= east_load && !decision_phase;
      if (!east_load) begin
        e_dec <= '0;
      end else if (decision_phase) begin
        e_dec <= dec_chunk[1:0];
      end else begin
        e_dec <= record[63:62];
      end
    end
  end

  // Decision stream to u_lms
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lms_valid <= 1'b0;
      lms_dec <= '0;
      lms_step <= '0;
      lms_sub <= 1'b0;
      lms_num <= '0;
    end else begin
      lms_valid <= east_load && decision_phase;
      lms_dec <= dec_chunk[1:0];
      lms_step <= step_of_position;
      lms_sub <= east_position >= 9'd224;
      lms_num <= release_num;
    end
  end

  // Read schedule to u_hist
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_start <= 1'b0;
      hist_num <= '0;
    end else begin
      hist_start <= release_active && (release_count == RELEASE_HIST);
      hist_num <= release_num;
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

  // At most two complete blocks wait beside the open attempt
  queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !blk_start || (queue_count != 2'd3) || release_due || blk_abort);
  release_when_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !release_due || !release_active);
`endif

endmodule
