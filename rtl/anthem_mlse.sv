// ANTHEM-MLSE equalizer engine

module anthem_mlse #(
  parameter int FFE_TAPS = 23
) (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic [5:0] w_data,
  input  logic       w_valid,
  input  logic       w_sob,
  input  logic       w_cfg,
  output logic [1:0] e_dec,
  output logic       e_valid,
  output logic       e_sob,
  output logic       e_stat,
  input  logic       tck,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // Clocks and resets
  logic       clk_core_g;
  logic       clk_div2;
  logic       clk_div4;
  logic [1:0] div_phase;
  logic       rst_core_n;
  logic       rst_div2_n;
  logic       rst_div4_n;
  logic       port_ready;

  // Sample stream and block events
  logic       x_valid;
  logic [5:0] x_data;
  logic [8:0] x_index;
  logic       x_abort;
  logic       blk_start;
  logic [1:0] blk_num;
  logic [3:0] blk_fe;
  logic       blk_abort;
  logic       blk_done;
  logic       start_req4;
  logic       done_req4;
  logic [1:0] done_num;

  // Configuration
  logic [FFE_TAPS*8-1:0] cfg_tap;
  logic [FFE_TAPS-1:0]   cfg_tap_wr;
  logic [7:0]            cfg_p;
  logic                  cfg_p_wr;
  logic [3:0]            cfg_mu_ffe;
  logic [2:0]            cfg_mu_pf;
  logic [7:0]            cfg_err_threshold;
  logic [8:0]            cfg_err_limit;
  logic [8:0]            cfg_occ_min;
  logic                  cfg_freeze;
  logic                  cfg_change;

  // Adaptive state towards the datapath
  logic [FFE_TAPS*8-1:0] tap_next;
  logic [7:0]            p_next;

  // FFE output
  logic       z_valid;
  logic [7:0] z_data;
  logic [8:0] z_index;
  logic       z_abort;

  // Post-filter output per decoder
  logic        ya_valid;
  logic        ya_first;
  logic [17:0] ya_pair;
  logic [7:0]  ya_p;
  logic        ya_bank;
  logic        ya_abort;
  logic        yb_valid;
  logic        yb_first;
  logic [17:0] yb_pair;
  logic [7:0]  yb_p;
  logic        yb_bank;
  logic        yb_abort;

  // Survivor memories
  logic        surv_a0_ce;
  logic        surv_a0_we;
  logic [7:0]  surv_a0_addr;
  logic [31:0] surv_a0_wd;
  logic [31:0] surv_a0_rd;
  logic        surv_a1_ce;
  logic        surv_a1_we;
  logic [7:0]  surv_a1_addr;
  logic [31:0] surv_a1_wd;
  logic [31:0] surv_a1_rd;
  logic        surv_b0_ce;
  logic        surv_b0_we;
  logic [7:0]  surv_b0_addr;
  logic [31:0] surv_b0_wd;
  logic [31:0] surv_b0_rd;
  logic        surv_b1_ce;
  logic        surv_b1_we;
  logic [7:0]  surv_b1_addr;
  logic [31:0] surv_b1_wd;
  logic [31:0] surv_b1_rd;

  // Reversal banks
  logic [447:0] rev_a0;
  logic [447:0] rev_a1;
  logic [447:0] rev_b0;
  logic [447:0] rev_b1;

  // History memories
  logic        hx0_ce;
  logic        hx0_we;
  logic [7:0]  hx0_addr;
  logic [31:0] hx0_wd;
  logic [31:0] hx0_rd;
  logic        hx1_ce;
  logic        hx1_we;
  logic [7:0]  hx1_addr;
  logic [31:0] hx1_wd;
  logic [31:0] hx1_rd;
  logic        hz0_ce;
  logic        hz0_we;
  logic [7:0]  hz0_addr;
  logic [31:0] hz0_wd;
  logic [31:0] hz0_rd;
  logic        hz1_ce;
  logic        hz1_we;
  logic [7:0]  hz1_addr;
  logic [31:0] hz1_wd;
  logic [31:0] hz1_rd;

  // Decision stream and history reads for adaptation
  logic       lms_valid;
  logic [1:0] lms_dec;
  logic [7:0] lms_step;
  logic       lms_sub;
  logic [1:0] lms_num;
  logic       hist_start;
  logic [1:0] hist_num;
  logic [5:0] hist_x;
  logic [7:0] hist_z;

  // Status of the last finished block
  logic [8:0] st_err_count;
  logic [8:0] st_occ0;
  logic [8:0] st_occ1;
  logic [8:0] st_occ2;
  logic [8:0] st_occ3;
  logic       st_fail;
  logic [7:0] st_p;
  logic       st_valid;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  anthem_clk u_clk (
    .clk_core(clk_core),
    .tck(tck),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .clk_core_g(clk_core_g),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .div_phase(div_phase),
    .rst_core_n(rst_core_n),
    .rst_div2_n(rst_div2_n),
    .rst_div4_n(rst_div4_n),
    .port_ready(port_ready)
  );

  anthem_frm #(
    .FFE_TAPS(FFE_TAPS)
  ) u_frm (
    .clk(clk_core_g),
    .rst_n(rst_core_n),
    .port_ready(port_ready),
    .div_phase(div_phase),
    .w_data(w_data),
    .w_valid(w_valid),
    .w_sob(w_sob),
    .w_cfg(w_cfg),
    .x_valid(x_valid),
    .x_data(x_data),
    .x_index(x_index),
    .x_abort(x_abort),
    .blk_start(blk_start),
    .blk_num(blk_num),
    .blk_fe(blk_fe),
    .blk_abort(blk_abort),
    .blk_done(blk_done),
    .start_req4(start_req4),
    .done_req4(done_req4),
    .done_num(done_num),
    .cfg_tap(cfg_tap),
    .cfg_tap_wr(cfg_tap_wr),
    .cfg_p(cfg_p),
    .cfg_p_wr(cfg_p_wr),
    .cfg_mu_ffe(cfg_mu_ffe),
    .cfg_mu_pf(cfg_mu_pf),
    .cfg_err_threshold(cfg_err_threshold),
    .cfg_err_limit(cfg_err_limit),
    .cfg_occ_min(cfg_occ_min),
    .cfg_freeze(cfg_freeze),
    .cfg_change(cfg_change)
  );

  anthem_ffe #(
    .FFE_TAPS(FFE_TAPS)
  ) u_ffe (
    .clk(clk_core_g),
    .rst_n(rst_core_n),
    .x_valid(x_valid),
    .x_data(x_data),
    .x_index(x_index),
    .x_abort(x_abort),
    .tap_next(tap_next),
    .z_valid(z_valid),
    .z_data(z_data),
    .z_index(z_index),
    .z_abort(z_abort)
  );

  anthem_pf u_pf (
    .clk_core(clk_core_g),
    .clk_div2(clk_div2),
    .rst_core_n(rst_core_n),
    .rst_div2_n(rst_div2_n),
    .div_phase(div_phase),
    .z_valid(z_valid),
    .z_data(z_data),
    .z_index(z_index),
    .z_abort(z_abort),
    .p_next(p_next),
    .blk_num(blk_num),
    .ya_valid(ya_valid),
    .ya_first(ya_first),
    .ya_pair(ya_pair),
    .ya_p(ya_p),
    .ya_bank(ya_bank),
    .ya_abort(ya_abort),
    .yb_valid(yb_valid),
    .yb_first(yb_first),
    .yb_pair(yb_pair),
    .yb_p(yb_p),
    .yb_bank(yb_bank),
    .yb_abort(yb_abort)
  );

  anthem_vit u_vit_a (
    .clk(clk_div2),
    .rst_n(rst_div2_n),
    .y_valid(ya_valid),
    .y_first(ya_first),
    .y_pair(ya_pair),
    .y_p(ya_p),
    .y_bank(ya_bank),
    .y_abort(ya_abort),
    .surv0_ce(surv_a0_ce),
    .surv0_we(surv_a0_we),
    .surv0_addr(surv_a0_addr),
    .surv0_wd(surv_a0_wd),
    .surv0_rd(surv_a0_rd),
    .surv1_ce(surv_a1_ce),
    .surv1_we(surv_a1_we),
    .surv1_addr(surv_a1_addr),
    .surv1_wd(surv_a1_wd),
    .surv1_rd(surv_a1_rd),
    .rev0(rev_a0),
    .rev1(rev_a1)
  );

  anthem_vit u_vit_b (
    .clk(clk_div2),
    .rst_n(rst_div2_n),
    .y_valid(yb_valid),
    .y_first(yb_first),
    .y_pair(yb_pair),
    .y_p(yb_p),
    .y_bank(yb_bank),
    .y_abort(yb_abort),
    .surv0_ce(surv_b0_ce),
    .surv0_we(surv_b0_we),
    .surv0_addr(surv_b0_addr),
    .surv0_wd(surv_b0_wd),
    .surv0_rd(surv_b0_rd),
    .surv1_ce(surv_b1_ce),
    .surv1_we(surv_b1_we),
    .surv1_addr(surv_b1_addr),
    .surv1_wd(surv_b1_wd),
    .surv1_rd(surv_b1_rd),
    .rev0(rev_b0),
    .rev1(rev_b1)
  );

  anthem_sram_256x32 u_surv_a0 (
    .clk(clk_div2),
    .ce(surv_a0_ce),
    .we(surv_a0_we),
    .addr(surv_a0_addr),
    .wd(surv_a0_wd),
    .rd(surv_a0_rd)
  );

  anthem_sram_256x32 u_surv_a1 (
    .clk(clk_div2),
    .ce(surv_a1_ce),
    .we(surv_a1_we),
    .addr(surv_a1_addr),
    .wd(surv_a1_wd),
    .rd(surv_a1_rd)
  );

  anthem_sram_256x32 u_surv_b0 (
    .clk(clk_div2),
    .ce(surv_b0_ce),
    .we(surv_b0_we),
    .addr(surv_b0_addr),
    .wd(surv_b0_wd),
    .rd(surv_b0_rd)
  );

  anthem_sram_256x32 u_surv_b1 (
    .clk(clk_div2),
    .ce(surv_b1_ce),
    .we(surv_b1_we),
    .addr(surv_b1_addr),
    .wd(surv_b1_wd),
    .rd(surv_b1_rd)
  );

  anthem_out u_out (
    .clk(clk_core_g),
    .rst_n(rst_core_n),
    .blk_start(blk_start),
    .blk_num(blk_num),
    .blk_fe(blk_fe),
    .blk_abort(blk_abort),
    .blk_done(blk_done),
    .rev_a0(rev_a0),
    .rev_a1(rev_a1),
    .rev_b0(rev_b0),
    .rev_b1(rev_b1),
    .st_err_count(st_err_count),
    .st_occ0(st_occ0),
    .st_occ1(st_occ1),
    .st_occ2(st_occ2),
    .st_occ3(st_occ3),
    .st_fail(st_fail),
    .st_p(st_p),
    .st_valid(st_valid),
    .e_dec(e_dec),
    .e_valid(e_valid),
    .e_sob(e_sob),
    .e_stat(e_stat),
    .lms_valid(lms_valid),
    .lms_dec(lms_dec),
    .lms_step(lms_step),
    .lms_sub(lms_sub),
    .lms_num(lms_num),
    .hist_start(hist_start),
    .hist_num(hist_num)
  );

  anthem_hist u_hist (
    .clk(clk_core_g),
    .clk_div2(clk_div2),
    .rst_n(rst_core_n),
    .rst_div2_n(rst_div2_n),
    .div_phase(div_phase),
    .x_valid(x_valid),
    .x_data(x_data),
    .x_index(x_index),
    .blk_num(blk_num),
    .z_valid(z_valid),
    .z_data(z_data),
    .z_index(z_index),
    .hist_start(hist_start),
    .hist_num(hist_num),
    .hist_x(hist_x),
    .hist_z(hist_z),
    .hx0_ce(hx0_ce),
    .hx0_we(hx0_we),
    .hx0_addr(hx0_addr),
    .hx0_wd(hx0_wd),
    .hx0_rd(hx0_rd),
    .hx1_ce(hx1_ce),
    .hx1_we(hx1_we),
    .hx1_addr(hx1_addr),
    .hx1_wd(hx1_wd),
    .hx1_rd(hx1_rd),
    .hz0_ce(hz0_ce),
    .hz0_we(hz0_we),
    .hz0_addr(hz0_addr),
    .hz0_wd(hz0_wd),
    .hz0_rd(hz0_rd),
    .hz1_ce(hz1_ce),
    .hz1_we(hz1_we),
    .hz1_addr(hz1_addr),
    .hz1_wd(hz1_wd),
    .hz1_rd(hz1_rd)
  );

  anthem_sram_256x32 u_hist_x0 (
    .clk(clk_div2),
    .ce(hx0_ce),
    .we(hx0_we),
    .addr(hx0_addr),
    .wd(hx0_wd),
    .rd(hx0_rd)
  );

  anthem_sram_256x32 u_hist_x1 (
    .clk(clk_div2),
    .ce(hx1_ce),
    .we(hx1_we),
    .addr(hx1_addr),
    .wd(hx1_wd),
    .rd(hx1_rd)
  );

  anthem_sram_256x32 u_hist_z0 (
    .clk(clk_div2),
    .ce(hz0_ce),
    .we(hz0_we),
    .addr(hz0_addr),
    .wd(hz0_wd),
    .rd(hz0_rd)
  );

  anthem_sram_256x32 u_hist_z1 (
    .clk(clk_div2),
    .ce(hz1_ce),
    .we(hz1_we),
    .addr(hz1_addr),
    .wd(hz1_wd),
    .rd(hz1_rd)
  );

  anthem_lms #(
    .FFE_TAPS(FFE_TAPS)
  ) u_lms (
    .clk(clk_core_g),
    .clk_div4(clk_div4),
    .rst_n(rst_core_n),
    .rst_div4_n(rst_div4_n),
    .div_phase(div_phase),
    .start_req4(start_req4),
    .blk_num(blk_num),
    .done_req4(done_req4),
    .done_num(done_num),
    .cfg_tap(cfg_tap),
    .cfg_tap_wr(cfg_tap_wr),
    .cfg_p(cfg_p),
    .cfg_p_wr(cfg_p_wr),
    .cfg_mu_ffe(cfg_mu_ffe),
    .cfg_mu_pf(cfg_mu_pf),
    .cfg_err_threshold(cfg_err_threshold),
    .cfg_err_limit(cfg_err_limit),
    .cfg_occ_min(cfg_occ_min),
    .cfg_freeze(cfg_freeze),
    .cfg_change(cfg_change),
    .lms_valid(lms_valid),
    .lms_dec(lms_dec),
    .lms_step(lms_step),
    .lms_sub(lms_sub),
    .lms_num(lms_num),
    .hist_x(hist_x),
    .hist_z(hist_z),
    .tap_next(tap_next),
    .p_next(p_next),
    .st_err_count(st_err_count),
    .st_occ0(st_occ0),
    .st_occ1(st_occ1),
    .st_occ2(st_occ2),
    .st_occ3(st_occ3),
    .st_fail(st_fail),
    .st_p(st_p),
    .st_valid(st_valid)
  );

endmodule
