// Feed-forward equalizer

module anthem_ffe #(
  parameter int FFE_TAPS = 23
) (
  input  logic clk,
  input  logic rst_n,
  input  logic x_valid,
  input  logic [5:0] x_data,
  input  logic [8:0] x_index,
  input  logic x_abort,
  input  logic [FFE_TAPS*8-1:0] tap_next,
  output logic z_valid,
  output logic [7:0] z_data,
  output logic [8:0] z_index,
  output logic z_abort
);

  localparam int CENTRE = (FFE_TAPS - 1) / 2;
  localparam int PRODUCT_WIDTH = 14;
  localparam int OPERANDS = FFE_TAPS + 1;
  localparam int SUMS_FIRST = (OPERANDS + 3) / 4;
  localparam int SUMS_SECOND = (SUMS_FIRST + 3) / 4;
  localparam int WIDTH_FIRST = PRODUCT_WIDTH + 2;
  localparam int WIDTH_SECOND = PRODUCT_WIDTH + 4;
  localparam int WIDTH_TOTAL = PRODUCT_WIDTH + 6;
  localparam int ROUNDING = 16;

  // Stages from the centre tap to the output: window, product, two tree stages, output
  localparam int TRAIL_STAGES = 5;

  // Delay line
  logic signed [5:0] line_sample [FFE_TAPS];
  logic [FFE_TAPS-1:0] line_link;
  logic [CENTRE:0] line_valid;
  logic [CENTRE:0] line_first;
  logic [CENTRE:0] line_abort;
  logic link_in;

  // Window, coefficients and products
  logic [FFE_TAPS-1:0] window_mask;
  logic signed [5:0] window_sample [FFE_TAPS];
  logic signed [7:0] coefficient [FFE_TAPS];
  logic load_taps;
  logic signed [PRODUCT_WIDTH-1:0] product [FFE_TAPS];
  logic [OPERANDS*PRODUCT_WIDTH-1:0] operands;

  // Adder tree
  logic [SUMS_FIRST*WIDTH_FIRST-1:0] sums_first;
  logic [SUMS_SECOND*WIDTH_SECOND-1:0] sums_second;
  logic signed [WIDTH_TOTAL-1:0] total;
  logic signed [WIDTH_TOTAL-6:0] scaled;
  logic signed [7:0] saturated;

  // Side pipeline
  logic [TRAIL_STAGES-1:0] trail_valid;
  logic [TRAIL_STAGES-1:0] trail_first;
  logic [TRAIL_STAGES-1:0] trail_abort;

  // Shift the delay line every cycle
  // A link bit says that an entry is the next sample of the same sub-block and attempt as the
  // entry one place older. A sample at index 0 or 256 starts a new run and carries no link.
  assign link_in = x_valid && (x_index[7:0] != 8'd0);

  always_ff @(posedge clk) begin
    line_sample[0] <= x_data;
    for (int j = 1; j < FFE_TAPS; j++) begin
      line_sample[j] <= line_sample[j-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_link <= '0;
      line_valid <= '0;
      line_first <= '0;
      line_abort <= '0;
    end else begin
      line_link <= {line_link[FFE_TAPS-2:0], link_in};
      line_valid <= {line_valid[CENTRE-1:0], x_valid};
      line_first <= {line_first[CENTRE-1:0], x_valid && (x_index == 9'd0)};
      line_abort <= {line_abort[CENTRE-1:0], x_abort};
    end
  end

  // Mask samples outside the centre sample's run
  always_comb begin
    logic linked;

    window_mask[CENTRE] = line_valid[CENTRE];

    linked = 1'b1;
    for (int j = CENTRE - 1; j >= 0; j--) begin
      linked = linked && line_link[j];
      window_mask[j] = linked;
    end

    linked = 1'b1;
    for (int j = CENTRE + 1; j < FFE_TAPS; j++) begin
      linked = linked && line_link[j-1];
      window_mask[j] = linked;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < FFE_TAPS; j++) begin
      if (window_mask[j]) begin
        window_sample[j] <= line_sample[j];
      end else begin
        window_sample[j] <= '0;
      end
    end
  end

  // Load the block's taps with the window of sample 0
  // The load strobe is decoded one place before the centre and registered, because it fans out
  // to every coefficient bit across the delay line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_taps <= 1'b0;
    end else begin
      load_taps <= line_valid[CENTRE-1] && line_first[CENTRE-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < FFE_TAPS; j++) begin
        coefficient[j] <= '0;
      end
    end else if (load_taps) begin
      for (int j = 0; j < FFE_TAPS; j++) begin
        coefficient[j] <= tap_next[8*j +: 8];
      end
    end
  end

  // Multiply
  always_ff @(posedge clk) begin
    for (int j = 0; j < FFE_TAPS; j++) begin
      product[j] <= window_sample[j] * coefficient[j];
    end
  end

  // Add the products and the rounding constant
  always_comb begin
    for (int j = 0; j < FFE_TAPS; j++) begin
      operands[PRODUCT_WIDTH*j +: PRODUCT_WIDTH] = product[j];
    end
    operands[PRODUCT_WIDTH*FFE_TAPS +: PRODUCT_WIDTH] = PRODUCT_WIDTH'(ROUNDING);
  end

  anthem_ffe_adder_stage #(
    .INPUTS(OPERANDS),
    .WIDTH(PRODUCT_WIDTH)
  ) u_stage_first (
    .clk(clk),
    .operands(operands),
    .sums(sums_first)
  );

  anthem_ffe_adder_stage #(
    .INPUTS(SUMS_FIRST),
    .WIDTH(WIDTH_FIRST)
  ) u_stage_second (
    .clk(clk),
    .operands(sums_first),
    .sums(sums_second)
  );

  // Add the last level, scale and saturate
  always_comb begin
    total = '0;
    for (int i = 0; i < SUMS_SECOND; i++) begin
      total = total + WIDTH_TOTAL'($signed(sums_second[WIDTH_SECOND*i +: WIDTH_SECOND]));
    end

    scaled = total[WIDTH_TOTAL-1:5];

    if (scaled > 127) begin
      saturated = 8'sd127;
    end else if (scaled < -128) begin
      saturated = -8'sd128;
    end else begin
      saturated = scaled[7:0];
    end
  end

  always_ff @(posedge clk) begin
    z_data <= saturated;
  end

  // Carry valid, first and abort beside the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trail_valid <= '0;
      trail_first <= '0;
      trail_abort <= '0;
    end else begin
      trail_valid <= {trail_valid[TRAIL_STAGES-2:0], line_valid[CENTRE]};
      trail_first <= {trail_first[TRAIL_STAGES-2:0], line_first[CENTRE]};
      trail_abort <= {trail_abort[TRAIL_STAGES-2:0], line_abort[CENTRE]};
    end
  end

  assign z_valid = trail_valid[TRAIL_STAGES-1];
  assign z_abort = trail_abort[TRAIL_STAGES-1];

  // Count the output index
  // Samples of an attempt are consecutive, so the index restarts at each sample 0 and counts up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_index <= '0;
    end else if (trail_valid[TRAIL_STAGES-2]) begin
      if (trail_first[TRAIL_STAGES-2]) begin
        z_index <= '0;
      end else begin
        z_index <= z_index + 9'd1;
      end
    end
  end

endmodule
