// MLSE decoder

module anthem_vit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         y_valid,
  input  logic         y_first,
  input  logic [17:0]  y_pair,
  input  logic [7:0]   y_p,
  input  logic         y_bank,
  input  logic         y_abort,
  output logic         surv0_ce,
  output logic         surv0_we,
  output logic [7:0]   surv0_addr,
  output logic [31:0]  surv0_wd,
  input  logic [31:0]  surv0_rd,
  output logic         surv1_ce,
  output logic         surv1_we,
  output logic [7:0]   surv1_addr,
  output logic [31:0]  surv1_wd,
  input  logic [31:0]  surv1_rd,
  output logic [447:0] rev0,
  output logic [447:0] rev1
);

  // Step n of a sub-block whose y_first comes in cycle T is compared in cycle T + 4 + n. The
  // next y_first comes at least 256 cycles later unless the sub-block was aborted, so two forward
  // passes never overlap and the traceback of a pass ends before the next pass ends.

  logic start;
  logic [1:0] newest_generation;
  logic signed [7:0] tap_next;
  logic bank_next;
  logic sample_valid;
  logic [7:0] sample_step;
  logic signed [8:0] sample;
  logic [1:0] sample_generation;
  logic sample_bank;
  logic signed [7:0] sample_tap;
  logic metric_valid;
  logic [7:0] metric_step;
  logic [3:0] metric_first;
  logic [1:0] metric_generation;
  logic metric_bank;
  logic [6:0][6:0][15:0] metric;
  logic [15:0][16:0] path_metric;
  logic [31:0] survivor_word;
  logic step_live;
  logic forward_done;
  logic forward_bank;
  logic traceback_start;
  logic traceback_bank;
  logic traceback_reversal_bank;
  logic read_request;
  logic [7:0] read_address;
  logic write_bank0;
  logic write_bank1;
  logic read_bank0;
  logic read_bank1;
  logic read_issued;
  logic read_issued_bank;
  logic read_returned;
  logic read_returned_bank;
  logic [31:0] read_data;
  logic [31:0] survivor_data;

  assign start = y_valid & y_first;

  // Tag each sub-block
  // An abort drops the entries whose tag is the newest. Two bits keep the tags apart across
  // the at most three sub-blocks in the pipeline (a finishing one, an aborted one, a restart).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_generation <= 2'd0;
    end else if (start) begin
      newest_generation <= newest_generation + 2'd1;
    end
  end

  // Hold the tap and bank of the newest sub-block
  always_ff @(posedge clk) begin
    if (start) begin
      tap_next <= y_p;
      bank_next <= y_bank;
    end
  end

  // Buffer the samples
  anthem_vit_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .y_valid(y_valid),
    .y_first(y_first),
    .y_pair(y_pair),
    .y_abort(y_abort),
    .sample_valid(sample_valid),
    .sample_step(sample_step),
    .sample(sample)
  );

  // Carry the tags and the tap with each sample
  always_ff @(posedge clk) begin
    sample_generation <= newest_generation;
    sample_bank <= bank_next;
    sample_tap <= tap_next;
  end

  // Form the branch metrics
  anthem_vit_bm u_bm (
    .clk(clk),
    .rst_n(rst_n),
    .abort(y_abort),
    .newest_generation(newest_generation),
    .sample_valid(sample_valid),
    .sample_step(sample_step),
    .sample_generation(sample_generation),
    .sample_bank(sample_bank),
    .sample(sample),
    .sample_tap(sample_tap),
    .metric_valid(metric_valid),
    .metric_step(metric_step),
    .metric_first(metric_first),
    .metric_generation(metric_generation),
    .metric_bank(metric_bank),
    .metric(metric)
  );

  // Extend the paths
  anthem_vit_acs u_acs (
    .clk(clk),
    .metric_valid(metric_valid),
    .metric_first(metric_first),
    .metric(metric),
    .path_metric(path_metric),
    .survivor_word(survivor_word)
  );

  // Detect the end of a forward pass
  // An abort in the cycle of step 255 still drops the pass, so the bank does not toggle.
  assign step_live = metric_valid & ~(y_abort & (metric_generation == newest_generation));
  assign forward_done = step_live & (metric_step == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_bank <= 1'b0;
      traceback_start <= 1'b0;
    end else begin
      traceback_start <= forward_done;
      if (forward_done) begin
        forward_bank <= ~forward_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward_done) begin
      traceback_bank <= forward_bank;
      traceback_reversal_bank <= metric_bank;
    end
  end

  // Trace back
  anthem_vit_traceback u_traceback (
    .clk(clk),
    .rst_n(rst_n),
    .start(traceback_start),
    .start_bank(traceback_reversal_bank),
    .path_metric(path_metric),
    .read_request(read_request),
    .read_address(read_address),
    .read_returned(read_returned),
    .read_data(read_data),
    .rev0(rev0),
    .rev1(rev1)
  );

  // Drive the survivor banks
  assign write_bank0 = step_live & ~forward_bank;
  assign write_bank1 = step_live & forward_bank;
  assign read_bank0 = read_request & ~traceback_bank;
  assign read_bank1 = read_request & traceback_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      surv0_ce <= 1'b0;
      surv0_we <= 1'b0;
      surv0_addr <= 8'd0;
      surv1_ce <= 1'b0;
      surv1_we <= 1'b0;
      surv1_addr <= 8'd0;
    end else begin
      surv0_ce <= write_bank0 | read_bank0;
      surv0_we <= write_bank0;
      if (write_bank0) begin
        surv0_addr <= metric_step;
      end else if (read_bank0) begin
        surv0_addr <= read_address;
      end
      surv1_ce <= write_bank1 | read_bank1;
      surv1_we <= write_bank1;
      if (write_bank1) begin
        surv1_addr <= metric_step;
      end else if (read_bank1) begin
        surv1_addr <= read_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    survivor_data <= survivor_word;
  end

  assign surv0_wd = survivor_data;
  assign surv1_wd = survivor_data;

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued <= read_request;
      read_returned <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_issued_bank <= traceback_bank;
    read_returned_bank <= read_issued_bank;
  end

  always_comb begin
    if (read_returned_bank) begin
      read_data = surv1_rd;
    end else begin
      read_data = surv0_rd;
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

  // Check the interface
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(y_abort && y_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write_bank0 && read_bank0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write_bank1 && read_bank1));
`endif

endmodule
