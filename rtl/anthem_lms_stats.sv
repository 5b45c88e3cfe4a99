// Block counters and post-filter sign sum

module anthem_lms_stats (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       quad_valid,
  input  logic [3:0][8:0]  quad_error,
  input  logic [3:0][1:0]  quad_dec,
  input  logic [3:0]       quad_count_error,
  input  logic [3:0]       quad_count_sign,
  input  logic [3:0]       quad_first,
  input  logic [3:0]       quad_last,
  input  logic [7:0]       block_p,
  input  logic [7:0]       block_threshold,
  input  logic [8:0]       block_limit,
  input  logic [8:0]       block_occ_min,
  input  logic [2:0]       block_mu_pf,
  output logic [8:0]       st_err_count,
  output logic [8:0]       st_occ0,
  output logic [8:0]       st_occ1,
  output logic [8:0]       st_occ2,
  output logic [8:0]       st_occ3,
  output logic             st_fail,
  output logic [7:0]       st_p,
  output logic             st_valid,
  output logic             finish,
  output logic [3:0]       finish_vp
);

  logic [8:0]        last_error;
  logic [8:0]        err_sum;
  logic [3:0][8:0]   occ_sum;
  logic [9:0]        sign_sum;

  logic              quad_any;
  logic              quad_starts;
  logic              quad_ends;
  logic [3:0][8:0]   previous_error;
  logic signed [9:0] p_times_one;
  logic signed [9:0] p_times_two;
  logic signed [9:0] p_times_minus_one;
  logic signed [9:0] p_times_minus_two;
  logic [3:0][10:0]  previous_digit_bits;
  logic [3:0][16:0]  post_scaled;
  logic [3:0]        sign_counted;
  logic [3:0]        sign_agree;
  logic [3:0][9:0]   sign_step;
  logic [3:0]        error_hit;
  logic [3:0][8:0]   error_mag;

  logic [8:0]        err_next;
  logic [3:0][8:0]   occ_next;
  logic [9:0]        sign_next;
  logic              fail_next;
  logic [3:0]        vp_next;

  // Lanes in stream order: lane 3 is the oldest
  always_comb begin
    quad_any = |quad_valid;
    quad_starts = |(quad_valid & quad_first);
    quad_ends = |(quad_valid & quad_last);
    previous_error[3] = last_error;
    previous_error[2] = quad_error[3];
    previous_error[1] = quad_error[2];
    previous_error[0] = quad_error[1];
  end

  // e_y(n) = e_z(n) + ((p * e_z(n-1) + 64) >>> 7), then sgn(e_y(n)) * sgn(e_z(n-1))
  // Only the sign and the zero test of e_y(n) are used. With
  // t = p e_z(n-1) + 128 e_z(n) + 64, e_y(n) = t >>> 7, so e_y(n) is 0 when
  // 0 <= t < 128 (t[16:7] all 0) and negative when t < 0 (t[16]). One sum per
  // lane gives t, with the product from radix-4 Booth digits of e_z(n-1)
  // selecting multiples of p that the four lanes share.
  // Width of t: for any 9-bit e_z(n), e_z(n-1) in [-256, 255] and p in
  // [-128, 127], t lies in [-65,344, 65,472], inside the 17 bits of
  // [-65,536, 65,535], so no bit of t is lost. (u_front gives e_z in
  // [-224, 223], where t lies in [-57,152, 57,280].)
  always_comb begin
    p_times_one = 10'($signed(block_p));
    p_times_two = p_times_one <<< 1;
    p_times_minus_one = -p_times_one;
    p_times_minus_two = -p_times_two;
  end

  // digit d_i = -2 e[2i+1] + e[2i] + e[2i-1] (e[-1] = 0) selects one multiple of p
  function automatic logic signed [9:0] booth_term(
    input logic [2:0]        digit_bits,
    input logic signed [9:0] times_one,
    input logic signed [9:0] times_two,
    input logic signed [9:0] times_minus_one,
    input logic signed [9:0] times_minus_two
  );
    case (digit_bits)
      3'b001, 3'b010: booth_term = times_one;
      3'b011:         booth_term = times_two;
      3'b100:         booth_term = times_minus_two;
      3'b101, 3'b110: booth_term = times_minus_one;
      default:        booth_term = '0;
    endcase
  endfunction

  for (genvar i = 0; i < 4; i++) begin : lane
    // five digits cover the 9-bit e_z(n-1); the top digit reads the sign twice
    assign previous_digit_bits[i] = {previous_error[i][8], previous_error[i], 1'b0};
    assign post_scaled[i] =
        17'($signed(booth_term(previous_digit_bits[i][2:0], p_times_one, p_times_two, p_times_minus_one, p_times_minus_two)))
      + (17'($signed(booth_term(previous_digit_bits[i][4:2], p_times_one, p_times_two, p_times_minus_one, p_times_minus_two))) <<< 2)
      + (17'($signed(booth_term(previous_digit_bits[i][6:4], p_times_one, p_times_two, p_times_minus_one, p_times_minus_two))) <<< 4)
      + (17'($signed(booth_term(previous_digit_bits[i][8:6], p_times_one, p_times_two, p_times_minus_one, p_times_minus_two))) <<< 6)
      + (17'($signed(booth_term(previous_digit_bits[i][10:8], p_times_one, p_times_two, p_times_minus_one, p_times_minus_two))) <<< 8)
      + (17'($signed(quad_error[i])) <<< 7)
      + 17'd64;
    assign sign_counted[i] = quad_valid[i] && quad_count_sign[i] && (post_scaled[i][16:7] != 10'd0) && (previous_error[i] != 9'd0);
    assign sign_agree[i] = post_scaled[i][16] == previous_error[i][8];
    assign sign_step[i] = !sign_counted[i] ? 10'd0 : (sign_agree[i] ? 10'd1 : 10'h3ff);
    assign error_mag[i] = quad_error[i][8] ? 9'(-quad_error[i]) : quad_error[i];
    assign error_hit[i] = quad_valid[i] && quad_count_error[i] && (error_mag[i] > {1'b0, block_threshold});
  end

  // Accumulate; a quad holding the first decision starts from zero
  always_comb begin
    err_next = quad_starts ? 9'd0 : err_sum;
    sign_next = quad_starts ? 10'd0 : sign_sum;
    for (int d = 0; d < 4; d++) begin
      occ_next[d] = quad_starts ? 9'd0 : occ_sum[d];
    end
    for (int i = 0; i < 4; i++) begin
      err_next = err_next + 9'(error_hit[i]);
      sign_next = sign_next + sign_step[i];
      for (int d = 0; d < 4; d++) begin
        occ_next[d] = occ_next[d] + 9'(quad_valid[i] && (quad_dec[i] == 2'(d)));
      end
    end
  end

  always_comb begin
    fail_next = err_next > block_limit;
    for (int d = 0; d < 4; d++) begin
      if (occ_next[d] < block_occ_min) begin
        fail_next = 1'b1;
      end
    end
    // V_p = -mu_pf * sgn(S_p)
    if (sign_next == 10'd0) begin
      vp_next = 4'd0;
    end else if (sign_next[9]) begin
      vp_next = {1'b0, block_mu_pf};
    end else begin
      vp_next = 4'(-{1'b0, block_mu_pf});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_error <= '0;
      err_sum <= '0;
      occ_sum <= '0;
      sign_sum <= '0;
    end else if (quad_any) begin
      last_error <= quad_valid[0] ? quad_error[0] : last_error;
      err_sum <= err_next;
      occ_sum <= occ_next;
      sign_sum <= sign_next;
    end
  end

  // Publish the block's counters with its last quad
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_err_count <= '0;
      st_occ0 <= '0;
      st_occ1 <= '0;
      st_occ2 <= '0;
      st_occ3 <= '0;
      st_fail <= 1'b0;
      st_p <= '0;
      st_valid <= 1'b0;
      finish <= 1'b0;
      finish_vp <= '0;
    end else begin
      finish <= quad_ends;
      if (quad_ends) begin
        st_err_count <= err_next;
        st_occ0 <= occ_next[0];
        st_occ1 <= occ_next[1];
        st_occ2 <= occ_next[2];
        st_occ3 <= occ_next[3];
        st_fail <= fail_next;
        st_p <= block_p;
        st_valid <= 1'b1;
        finish_vp <= vp_next;
      end
    end
  end

endmodule
