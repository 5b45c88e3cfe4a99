// East output sequencer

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
  // w_sob + 1138, the sequencer counts 0 from w_sob + 1139, u_hist gets its
  // start at w_sob + 1140 (12 cycles of read lead), chunk 0 and the record
  // load at the end of w_sob + 1150, and e_sob leaves at w_sob + 1152.
  localparam logic [10:0] RELEASE_AGE = 11'd1136;
  localparam logic [8:0]  SEQ_HIST = 9'd0;
  localparam logic [8:0]  SEQ_LOAD = 9'd11;
  localparam logic [8:0]  SEQ_EAST_FIRST = 9'd12;
  localparam logic [8:0]  SEQ_EAST_LAST = 9'd491;
  localparam logic [8:0]  DECISIONS = 9'd448;

  logic [10:0] cycle_count;
  logic [10:0] queue_stamp [3];
  logic [1:0]  queue_num [3];
  logic [3:0]  queue_fe [3];
  logic [1:0]  queue_count;
  logic        attempt_open;

  logic [10:0] next_stamp [3];
  logic [1:0]  next_num [3];
  logic [3:0]  next_fe [3];
  logic [1:0]  next_count;
  logic [10:0] head_age;
  logic        release_due;

  logic        seq_active;
  logic [8:0]  seq_count;
  logic [1:0]  seq_num;
  logic [3:0]  seq_fe;

  logic        east_load;
  logic [8:0]  east_pos;
  logic        decision_phase;
  logic        chunk_load;
  logic        chunk_sub;
  logic [3:0]  chunk_word;
  logic [447:0] chunk_bank;
  logic [31:0] chunk_data;
  logic [31:0] dec_chunk;
  logic [63:0] record;
  logic [8:0]  step_of_pos;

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
      for (int i = 0; i < 3; i++) begin
        queue_stamp[i] <= '0;
        queue_num[i] <= '0;
        queue_fe[i] <= '0;
      end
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

  // Sequencer for one block's release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_count <= '0;
      seq_num <= '0;
      seq_fe <= '0;
    end else if (release_due) begin
      seq_active <= 1'b1;
      seq_count <= '0;
      seq_num <= queue_num[0];
      seq_fe <= queue_fe[0];
    end else if (seq_active) begin
      seq_count <= seq_count + 9'd1;
      if (seq_count == SEQ_EAST_LAST) begin
        seq_active <= 1'b0;
      end
    end
  end

  always_comb begin
    east_load = seq_active && (seq_count >= SEQ_EAST_FIRST) && (seq_count <= SEQ_EAST_LAST);
    east_pos = seq_count - SEQ_EAST_FIRST;
    decision_phase = east_pos < DECISIONS;
    chunk_load = seq_active && ((seq_count == SEQ_LOAD) || (east_load && decision_phase && (east_pos[3:0] == 4'd15)));
    if (east_pos < 9'd224) begin
      step_of_pos = east_pos + 9'd16;
    end else begin
      step_of_pos = east_pos - 9'd208;
    end
  end

  // Chunk of 16 decisions from the reversal bank. The banks are div2
  // registers that hold still through the release, so this wide mux is a
  // plain one-core-period path.
  always_comb begin
    if (chunk_sub) begin
      chunk_bank = seq_num[0] ? rev_b1 : rev_b0;
    end else begin
      chunk_bank = seq_num[0] ? rev_a1 : rev_a0;
    end
    chunk_data = chunk_bank[32 * chunk_word +: 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_sub <= 1'b0;
      chunk_word <= '0;
    end else if (release_due) begin
      chunk_sub <= 1'b0;
      chunk_word <= '0;
    end else if (chunk_load) begin
      if (chunk_word == 4'd13) begin
        chunk_sub <= 1'b1;
        chunk_word <= '0;
      end else begin
        chunk_word <= chunk_word + 4'd1;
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
    if (seq_active && (seq_count == SEQ_LOAD)) begin
      record <= {st_err_count, st_occ0, st_occ1, st_occ2, st_occ3, st_fail, seq_fe, st_p, st_valid, 5'd0};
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
      e_sob <= east_load && (east_pos == 9'd0);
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
      lms_step <= step_of_pos[7:0];
      lms_sub <= east_pos >= 9'd224;
      lms_num <= seq_num;
    end
  end

  // Read schedule to u_hist
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_start <= 1'b0;
      hist_num <= '0;
    end else begin
      hist_start <= seq_active && (seq_count == SEQ_HIST);
      hist_num <= seq_num;
    end
  end

  // At most two complete blocks wait beside the open attempt
  queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !blk_start || (queue_count != 2'd3) || release_due || blk_abort);
  release_when_idle: assert property (@(posedge clk) disable iff (!rst_n) !release_due || !seq_active);

endmodule
