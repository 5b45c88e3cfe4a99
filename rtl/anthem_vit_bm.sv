// Viterbi branch metrics

module anthem_vit_bm (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     abort,
  input  logic [1:0]               newest_generation,
  input  logic                     sample_valid,
  input  logic [7:0]               sample_step,
  input  logic [1:0]               sample_generation,
  input  logic                     sample_bank,
  input  logic signed [8:0]        sample,
  input  logic signed [7:0]        sample_tap,
  output logic                     metric_valid,
  output logic [7:0]               metric_step,
  output logic [3:0]               metric_first,
  output logic [1:0]               metric_generation,
  output logic                     metric_bank,
  output logic [6:0][6:0][15:0]    metric
);

  // The target r_i = 128 a0 + (128 + p) a1 + p a2 equals 256 alpha + 2 p beta with
  // alpha = (a0 + a1) / 2 and beta = (a1 + a2) / 2. The 64 hypotheses share 37 (alpha, beta)
  // classes, metric[alpha + 3][beta + 3] holds the metric of a class, and the other 12 entries
  // are 0. The exact forms used below are
  //   E  = (r * r) >>> 9 = 128 alpha^2 + 2 p alpha beta + ((p^2 beta^2) >>> 7)
  //   (y r) >>> 5      = 8 alpha y + ((beta p y) >>> 4)
  // and E of (-alpha, -beta) equals E of (alpha, beta).

  // Test whether some a1 leaves a0 and a2 on the levels
  function automatic logic class_used(input int alpha, input int beta);
    logic used;
    used = 1'b0;
    for (int level = -3; level <= 3; level += 2) begin
      if ((2 * alpha - level >= -3) && (2 * alpha - level <= 3) &&
          (2 * beta - level >= -3) && (2 * beta - level <= 3)) begin
        used = 1'b1;
      end
    end
    return used;
  endfunction

  logic kill_product;
  logic kill_metric;
  logic signed [16:0] tap_product;
  logic signed [15:0] tap_square;
  logic signed [16:0] product;
  logic signed [17:0] product_triple;
  logic signed [8:0] level;
  logic signed [10:0] level_triple;
  logic product_valid;
  logic [7:0] product_step;
  logic [1:0] product_generation;
  logic product_bank;
  logic [12:0] energy [7][7];

  // Drop the newest sub-block on an abort
  assign kill_product = abort & (sample_generation == newest_generation);
  assign kill_metric = abort & (product_generation == newest_generation);

  // Form the products of y
  assign tap_product = sample_tap * sample;
  assign tap_square = sample_tap * sample_tap;

  always_ff @(posedge clk) begin
    product <= tap_product;
    product_triple <= 18'(tap_product) + (18'(tap_product) <<< 1);
    level <= sample;
    level_triple <= 11'(sample) + (11'(sample) <<< 1);
    product_step <= sample_step;
    product_generation <= sample_generation;
    product_bank <= sample_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sample_valid & ~kill_product;
    end
  end

  // Register one energy for each sign pair of classes with a nonzero beta
  // The tap register moves with the samples, so the energies of a sub-block reach this stage
  // with its step 0 and the previous sub-block keeps its own up to its step 255.
  for (genvar alpha_index = 3; alpha_index < 7; alpha_index++) begin : g_energy_alpha
    for (genvar beta_index = 0; beta_index < 7; beta_index++) begin : g_energy_beta
      localparam int ALPHA = alpha_index - 3;
      localparam int BETA = beta_index - 3;
      localparam logic signed [19:0] CONSTANT_TERM = 20'(128 * ALPHA * ALPHA);
      localparam logic signed [19:0] TAP_FACTOR = 20'(2 * ALPHA * BETA);
      localparam logic signed [19:0] SQUARE_FACTOR = 20'(BETA * BETA);

      if (class_used(ALPHA, BETA) && (BETA != 0) && ((ALPHA > 0) || (BETA > 0))) begin : g_stored
        logic signed [19:0] energy_exact;

        assign energy_exact = CONSTANT_TERM + sample_tap * TAP_FACTOR + ((tap_square * SQUARE_FACTOR) >>> 7);

        always_ff @(posedge clk) begin
          energy[alpha_index][beta_index] <= energy_exact[12:0];
        end
      end
    end
  end

  // Form one metric per class
  for (genvar alpha_index = 0; alpha_index < 7; alpha_index++) begin : g_metric_alpha
    for (genvar beta_index = 0; beta_index < 7; beta_index++) begin : g_metric_beta
      localparam int ALPHA = alpha_index - 3;
      localparam int BETA = beta_index - 3;
      localparam int ALPHA_SIZE = (ALPHA < 0) ? -ALPHA : ALPHA;
      localparam int BETA_SIZE = (BETA < 0) ? -BETA : BETA;

      if (class_used(ALPHA, BETA)) begin : g_used
        logic signed [17:0] class_energy;
        logic signed [17:0] level_term;
        logic signed [17:0] tap_multiple;
        logic signed [17:0] tap_floor;
        logic tap_remainder;
        logic signed [17:0] metric_exact;
        logic [15:0] class_metric;

        // Pick the class energy
        if (BETA == 0) begin : g_energy_constant
          assign class_energy = 18'(128 * ALPHA * ALPHA);
        end else if ((ALPHA > 0) || ((ALPHA == 0) && (BETA > 0))) begin : g_energy_same
          assign class_energy = 18'({1'b0, energy[alpha_index][beta_index]});
        end else begin : g_energy_mirror
          assign class_energy = 18'({1'b0, energy[6 - alpha_index][6 - beta_index]});
        end

        // Scale y by 8 |alpha|
        if (ALPHA_SIZE == 0) begin : g_level_zero
          assign level_term = 18'sd0;
        end else if (ALPHA_SIZE == 1) begin : g_level_one
          assign level_term = 18'(level) <<< 3;
        end else if (ALPHA_SIZE == 2) begin : g_level_two
          assign level_term = 18'(level) <<< 4;
        end else begin : g_level_three
          assign level_term = 18'(level_triple) <<< 3;
        end

        // Scale p y by |beta|
        if (BETA_SIZE == 0) begin : g_tap_zero
          assign tap_multiple = 18'sd0;
        end else if (BETA_SIZE == 1) begin : g_tap_one
          assign tap_multiple = 18'(product);
        end else if (BETA_SIZE == 2) begin : g_tap_two
          assign tap_multiple = 18'(product) <<< 1;
        end else begin : g_tap_three
          assign tap_multiple = 18'(product_triple);
        end

        assign tap_floor = tap_multiple >>> 4;
        assign tap_remainder = |tap_multiple[3:0];

        // Sum the terms with their signs
        // A negative beta uses (-v) >>> 4 = -(v >>> 4) - (v mod 16 != 0).
        if ((ALPHA >= 0) && (BETA >= 0)) begin : g_sum_plus_plus
          assign metric_exact = class_energy - level_term - tap_floor;
        end else if ((ALPHA >= 0) && (BETA < 0)) begin : g_sum_plus_minus
          assign metric_exact = class_energy - level_term + tap_floor + 18'(tap_remainder);
        end else if (BETA >= 0) begin : g_sum_minus_plus
          assign metric_exact = class_energy + level_term - tap_floor;
        end else begin : g_sum_minus_minus
          assign metric_exact = class_energy + level_term + tap_floor + 18'(tap_remainder);
        end

        always_ff @(posedge clk) begin
          class_metric <= metric_exact[15:0];
        end

        assign metric[alpha_index][beta_index] = class_metric;
      end else begin : g_unused
        assign metric[alpha_index][beta_index] = 16'd0;
      end
    end
  end

  // Pass the tags
  always_ff @(posedge clk) begin
    metric_step <= product_step;
    metric_generation <= product_generation;
    metric_bank <= product_bank;
  end

  // Flag step 0 in four copies, registered with metric_step
  // The ACS zeroes its previous metrics on step 0 through 16 x 17 = 272 multiplexer selects. A
  // compare of metric_step after its register put 8 bits of decode and the buffering of those
  // loads in the ACS loop, the worst decoder path of release 1.0. Each copy is taken from
  // product_step in the cycle that loads metric_step, so it equals metric_step == 0 in every
  // cycle, and it drives the selects of four states (68 loads). Synthesis merges registers of
  // equal input unless each has keep, which it takes from the process of its own always_ff.
  logic [3:0] step_zero_copy;

  for (genvar copy = 0; copy < 4; copy++) begin : g_step_zero_copy
    (* keep *)
    always_ff @(posedge clk) begin
      step_zero_copy[copy] <= (product_step == 8'd0);
    end
  end

  assign metric_first = step_zero_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= product_valid & ~kill_metric;
    end
  end

endmodule
