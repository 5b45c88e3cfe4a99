// Adaptation: tap bank, block settings, updates and status

module anthem_lms #(
  parameter int FFE_TAPS = 23
) (
  input  logic                    clk,
  input  logic                    clk_div4,
  input  logic                    rst_n,
  input  logic                    rst_div4_n,
  input  logic [1:0]              div_phase,
  input  logic                    start_req4,
  input  logic [1:0]              blk_num,
  input  logic                    done_req4,
  input  logic [1:0]              done_num,
  input  logic [FFE_TAPS*8-1:0]   cfg_tap,
  input  logic [FFE_TAPS-1:0]     cfg_tap_wr,
  input  logic [7:0]              cfg_p,
  input  logic                    cfg_p_wr,
  input  logic [3:0]              cfg_mu_ffe,
  input  logic [2:0]              cfg_mu_pf,
  input  logic [7:0]              cfg_err_threshold,
  input  logic [8:0]              cfg_err_limit,
  input  logic [8:0]              cfg_occ_min,
  input  logic                    cfg_freeze,
  input  logic                    cfg_change,
  input  logic                    lms_valid,
  input  logic [1:0]              lms_dec,
  input  logic [7:0]              lms_step,
  input  logic                    lms_sub,
  input  logic [1:0]              lms_num,
  input  logic [5:0]              hist_x,
  input  logic [7:0]              hist_z,
  output logic [FFE_TAPS*8-1:0]   tap_next,
  output logic [7:0]              p_next,
  output logic [8:0]              st_err_count,
  output logic [8:0]              st_occ0,
  output logic [8:0]              st_occ1,
  output logic [8:0]              st_occ2,
  output logic [8:0]              st_occ3,
  output logic                    st_fail,
  output logic [7:0]              st_p,
  output logic                    st_valid
);

  localparam int CENTRE = (FFE_TAPS - 1) / 2;
  localparam logic signed [8:0]  P_MAX = 127;
  localparam logic signed [8:0]  P_MIN = -128;

  // Core-domain front end
  logic [3:0]       front_valid;
  logic [3:0][8:0]  front_error;
  logic [3:0][1:0]  front_dec;
  logic [3:0][5:0]  front_x;
  logic [3:0]       front_count_error;
  logic [3:0]       front_count_sign;
  logic [3:0]       front_first;
  logic [3:0]       front_last;
  logic [1:0]       front_num;
  logic             front_grad_valid;
  logic [8:0]       front_grad_error;
  logic             front_grad_first;

  // Quad as taken by the div4 edge
  logic [3:0]       quad_valid;
  logic [3:0][8:0]  quad_error;
  logic [3:0][1:0]  quad_dec;
  logic [3:0][5:0]  quad_x;
  logic [3:0]       quad_count_error;
  logic [3:0]       quad_count_sign;
  logic [3:0]       quad_first;
  logic [3:0]       quad_last;
  logic [1:0]       quad_num;
  logic             grad_valid;
  logic [8:0]       grad_error;
  logic             grad_first;

  // Per-block settings, indexed by block number
  logic [3:0][3:0]  set_mu_ffe;
  logic [3:0][2:0]  set_mu_pf;
  logic [3:0][7:0]  set_threshold;
  logic [3:0][8:0]  set_limit;
  logic [3:0][8:0]  set_occ_min;
  logic [3:0][7:0]  set_p;

  // Adaptive state and stored updates
  logic [FFE_TAPS-1:0][15:0]       bank;
  logic [7:0]                      p_state;
  logic [3:0]                      live;
  logic [3:0]                      live_next;
  logic [FFE_TAPS-1:0][11:0]       slot_update_even;
  logic [FFE_TAPS-1:0][11:0]       slot_update_odd;
  logic [1:0][3:0]                 slot_vp;
  logic [3:0]                      vp_pending;
  logic [1:0]                      blk_num_seen;
  logic                            apply_live;

  logic                            stats_finish;
  logic [3:0]                      stats_vp;
  logic                            grad_move;
  logic                            grad_move_slot;
  logic [FFE_TAPS-1:0][11:0]       grad_update;

  logic                            apply_slot;
  logic                            bank_apply_pending;
  logic                            bank_apply_slot;
  logic [FFE_TAPS-1:0]             bank_written;
  logic [FFE_TAPS-1:0][15:0]       bank_applied;
  logic [7:0]                      p_applied;
  logic                            apply_now;
  logic [1:0]                      apply_num;
  logic [FFE_TAPS-1:0]             tap_load;
  logic [7:0]                      p_base;
  logic [7:0]                      p_merged;
  logic [FFE_TAPS*8-1:0]           tap_of_bank;
  logic [8:0]                      p_sum;

  anthem_lms_front #(
    .FFE_TAPS(FFE_TAPS)
  ) u_front (
    .clk(clk),
    .rst_n(rst_n),
    .div_phase(div_phase),
    .lms_valid(lms_valid),
    .lms_dec(lms_dec),
    .lms_step(lms_step),
    .lms_sub(lms_sub),
    .lms_num(lms_num),
    .hist_x(hist_x),
    .hist_z(hist_z),
    .quad_valid(front_valid),
    .quad_error(front_error),
    .quad_dec(front_dec),
    .quad_x(front_x),
    .quad_count_error(front_count_error),
    .quad_count_sign(front_count_sign),
    .quad_first(front_first),
    .quad_last(front_last),
    .quad_num(front_num),
    .grad_valid(front_grad_valid),
    .grad_error(front_grad_error),
    .grad_first(front_grad_first)
  );

  // Take the quad on the div4 edge
  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      quad_valid <= '0;
      grad_valid <= 1'b0;
    end else begin
      quad_valid <= front_valid;
      grad_valid <= front_grad_valid;
    end
  end

  always_ff @(posedge clk_div4) begin
    quad_error <= front_error;
    quad_dec <= front_dec;
    quad_x <= front_x;
    quad_count_error <= front_count_error;
    quad_count_sign <= front_count_sign;
    quad_first <= front_first;
    quad_last <= front_last;
    quad_num <= front_num;
    grad_error <= front_grad_error;
    grad_first <= front_grad_first;
  end

  anthem_lms_stats u_stats (
    .clk(clk_div4),
    .rst_n(rst_div4_n),
    .quad_valid(quad_valid),
    .quad_error(quad_error),
    .quad_dec(quad_dec),
    .quad_count_error(quad_count_error),
    .quad_count_sign(quad_count_sign),
    .quad_first(quad_first),
    .quad_last(quad_last),
    .block_p(set_p[quad_num]),
    .block_threshold(set_threshold[quad_num]),
    .block_limit(set_limit[quad_num]),
    .block_occ_min(set_occ_min[quad_num]),
    .block_mu_pf(set_mu_pf[quad_num]),
    .st_err_count(st_err_count),
    .st_occ0(st_occ0),
    .st_occ1(st_occ1),
    .st_occ2(st_occ2),
    .st_occ3(st_occ3),
    .st_fail(st_fail),
    .st_p(st_p),
    .st_valid(st_valid),
    .finish(stats_finish),
    .finish_vp(stats_vp)
  );

  anthem_lms_grad #(
    .FFE_TAPS(FFE_TAPS)
  ) u_grad (
    .clk(clk_div4),
    .rst_n(rst_div4_n),
    .quad_valid(quad_valid),
    .quad_x(quad_x),
    .quad_last(quad_last),
    .quad_slot(quad_num[0]),
    .grad_valid(grad_valid),
    .grad_error(grad_error),
    .grad_first(grad_first),
    .block_mu_ffe(set_mu_ffe[quad_num]),
    .move(grad_move),
    .move_slot(grad_move_slot),
    .move_update(grad_update)
  );

  // Update slots: block k's update sits in slot k[0] from block k+1's first
  // gradient step until block k+3 completes.
  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      vp_pending <= '0;
    end else if (stats_finish) begin
      vp_pending <= stats_vp;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (grad_move && !grad_move_slot) begin
      slot_update_even <= grad_update;
    end
    if (grad_move && grad_move_slot) begin
      slot_update_odd <= grad_update;
    end
    if (grad_move) begin
      slot_vp[grad_move_slot] <= vp_pending;
    end
  end

  // Update applied at a completion. The block in flight when done_req4 is
  // taken is the one that completed, so the slot and its live bit are known
  // from div4 registers; only done_req4 itself comes from the core domain.
  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      blk_num_seen <= '0;
    end else begin
      blk_num_seen <= blk_num;
    end
  end

  always_comb begin
    apply_slot = ~blk_num_seen[0];
    apply_live = live[blk_num_seen + 2'd1];
    p_sum = {p_state[7], p_state} + 9'($signed(slot_vp[apply_slot]));
    if ($signed(p_sum) > P_MAX) begin
      p_applied = 8'h7f;
    end else if ($signed(p_sum) < P_MIN) begin
      p_applied = 8'h80;
    end else begin
      p_applied = p_sum[7:0];
    end
  end

  // bank_j = sat_16(bank_j - U_j) in a quarter-rate unit: its inputs are
  // div4 registers and its result feeds only the bank, so it is mapped for
  // area with u_grad and u_stats, as a slow unit of synthesis.
  anthem_lms_apply #(
    .FFE_TAPS(FFE_TAPS)
  ) u_apply (
    .bank(bank),
    .slot_update_even(slot_update_even),
    .slot_update_odd(slot_update_odd),
    .apply_slot(bank_apply_slot),
    .bank_applied(bank_applied)
  );

  // The taps take the update one div4 cycle after the completion, so that
  // done_req4 drives a few registers instead of every bank bit. A tap
  // written at a start on that same edge keeps its written value, which
  // keeps the order "update, then written values". p takes its update at
  // once because the starting block's settings need it.
  // Every request is seen by one div4 edge: u_frm holds start_req4 and
  // done_req4 from the core-cycle event to the end of the next phase-3
  // cycle, whose closing core edge is the div4 edge, and clears them there.
  // bank_apply_pending is then high for one div4 cycle, so a completion
  // subtracts U_j once.
  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      bank_apply_pending <= 1'b0;
      bank_apply_slot <= 1'b0;
      bank_written <= '0;
    end else begin
      bank_apply_pending <= apply_now;
      if (done_req4) begin
        bank_apply_slot <= apply_slot;
      end
      bank_written <= start_req4 ? cfg_tap_wr : '0;
    end
  end

  always_comb begin
    apply_num = done_num + 2'd1;
    apply_now = done_req4 && apply_live;
    for (int j = 0; j < FFE_TAPS; j++) begin
      tap_load[j] = !rst_div4_n || (start_req4 && cfg_tap_wr[j]) || (bank_apply_pending && !bank_written[j]);
    end
    p_base = apply_now ? p_applied : p_state;
    p_merged = cfg_p_wr ? cfg_p : p_base;
  end

  // Each tap loads only through its enable tap_load[j]: at the reset, at a
  // start that writes it, or with a pending update that the start did not
  // overwrite. The reset is part of the enable, so that synthesis gates the
  // tap's 16 flops with one clock gate instead of a hold multiplexer in
  // front of every bit. The bank stays on clk_div4, as in release 1.0: the
  // loads come on the same edges as before.
  always_ff @(posedge clk_div4) begin
    for (int j = 0; j < FFE_TAPS; j++) begin
      if (tap_load[j]) begin
        if (!rst_div4_n) begin
          bank[j] <= ((j == CENTRE) || (j == CENTRE + 1)) ? 16'd16384 : 16'd0;
        end else if (start_req4 && cfg_tap_wr[j]) begin
          bank[j] <= {cfg_tap[8 * j +: 8], 8'd0};
        end else begin
          bank[j] <= bank_applied[j];
        end
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      p_state <= '0;
    end else if (start_req4) begin
      p_state <= p_merged;
    end else begin
      p_state <= p_base;
    end
  end

  // Settings snapshot of the starting block
  always_ff @(posedge clk_div4) begin
    if (start_req4) begin
      set_mu_ffe[blk_num] <= cfg_mu_ffe;
      set_mu_pf[blk_num] <= cfg_mu_pf;
      set_threshold[blk_num] <= cfg_err_threshold;
      set_limit[blk_num] <= cfg_err_limit;
      set_occ_min[blk_num] <= cfg_occ_min;
      set_p[blk_num] <= p_merged;
    end
  end

  // Live updates: set at a block's start unless frozen, cleared when used
  // or when a later start takes a configuration change
  always_comb begin
    live_next = live;
    if (done_req4) begin
      live_next[apply_num] = 1'b0;
    end
    if (start_req4) begin
      if (cfg_change) begin
        live_next = '0;
      end
      live_next[blk_num] = !cfg_freeze;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      live <= '0;
    end else begin
      live <= live_next;
    end
  end

  for (genvar j = 0; j < FFE_TAPS; j++) begin : tap_copy
    assign tap_of_bank[8 * j +: 8] = bank[j][15:8];
  end

  // Core copies beside u_lms. The bank moves only on div4 edges, so the
  // copy loads every core cycle without an enable and follows one core
  // period after the edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < FFE_TAPS; j++) begin
        tap_next[8 * j +: 8] <= ((j == CENTRE) || (j == CENTRE + 1)) ? 8'd64 : 8'd0;
      end
      p_next <= '0;
    end else begin
      tap_next <= tap_of_bank;
      p_next <= p_state;
    end
  end

  // Hold the assertions until a reset has been seen
  // Registers start at any value, and the reset can read high before its first edge.
  // Synthesis defines SYNTHESIS and builds nothing of this block.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The block that completes is the one whose number the div4 domain holds
  done_matches_block: assert property (@(posedge clk_div4) disable iff (!rst_div4_n || !reset_seen) !done_req4 || (done_num == blk_num_seen));

  // A completion is seen by one div4 edge, and its update is pending for one div4 cycle
  done_seen_once: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (done_req4 && (div_phase == 2'd3)) |=> !done_req4);
  update_pending_once: assert property (@(posedge clk_div4) disable iff (!rst_div4_n || !reset_seen) bank_apply_pending |=> !bank_apply_pending);

  // The bank changes at most once for each completion. bank_loads_after_done
  // counts the div4 edges after the edge that took done_req4 at which the
  // bank changed with neither a start nor the reset on that edge.
  logic [FFE_TAPS-1:0][15:0] bank_before;
  logic                      edge_took_done;
  logic                      edge_took_start;
  logic                      bank_changed;
  int                        bank_loads_after_done = 0;

  always_ff @(posedge clk_div4) begin
    bank_before <= bank;
    edge_took_done <= done_req4;
    edge_took_start <= start_req4 || !rst_div4_n;
  end

  always_comb begin
    bank_changed = (bank != bank_before);
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n || edge_took_done) begin
      bank_loads_after_done <= 0;
    end else if (bank_changed && !edge_took_start) begin
      bank_loads_after_done <= bank_loads_after_done + 1;
    end
  end

  bank_once_per_completion: assert property (@(posedge clk_div4) disable iff (!rst_div4_n || !reset_seen) bank_loads_after_done <= 1);
`endif

endmodule
