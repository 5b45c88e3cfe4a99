// Clock roots and reset release

module anthem_clk (
  input  logic clk_core,
  input  logic tck,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  output logic clk_core_g,
  output logic clk_div2,
  output logic clk_div4,
  output logic [1:0] div_phase,
  output logic rst_core_n,
  output logic rst_div2_n,
  output logic rst_div4_n,
  output logic port_ready
);

  localparam int RELEASE_WAIT_CYCLES = 16;
  localparam int PORT_READY_CYCLES = 24;
  localparam int COUNT_LIMIT = 31;

  logic clk_source;
  (* keep *) logic core_enable;
  logic reset_low_seen;
  logic [1:0] source_phase;
  logic [1:0] source_phase_next;
  logic div2_enable;
  logic div4_enable;
  logic [4:0] cycles_since_reset;
  logic release_next;

  // Select the source
  anthem_clock_mux u_mux (
    .clk_functional(clk_core),
    .clk_test(tck),
    .select_test(test_mode),
    .clk_out(clk_source)
  );

  // Hold the core gate open
  // The enable comes from a register and not a tie, because timing analysis passes no edge through
  // a gate whose enable is constant. Synthesis folds a register with a constant input, so the flow
  // must keep this one.
  (* keep *)
  always_ff @(posedge clk_source) begin
    core_enable <= 1'b1;
  end

  // Clear the divider on the first low sample of rst_n
  // These source-clock registers have no reset. The clear waits for a low sample that follows a
  // high one. In simulation an unknown reset_low_seen at power-up takes the clear branch.
  always_comb begin
    if (rst_n || reset_low_seen) begin
      source_phase_next = source_phase + 2'd1;
    end else begin
      source_phase_next = 2'd0;
    end
  end

  always_ff @(posedge clk_source) begin
    reset_low_seen <= !rst_n;
    source_phase <= source_phase_next;
  end

  // Enable the divided gates
  assign div2_enable = source_phase[0];
  assign div4_enable = (source_phase == 2'd3);

  // Drive the three roots
  anthem_clock_gate u_gate_core (
    .clk(clk_source),
    .enable(core_enable),
    .scan_enable(scan_en),
    .clk_gated(clk_core_g)
  );

  anthem_clock_gate u_gate_div2 (
    .clk(clk_source),
    .enable(div2_enable),
    .scan_enable(scan_en),
    .clk_gated(clk_div2)
  );

  anthem_clock_gate u_gate_div4 (
    .clk(clk_source),
    .enable(div4_enable),
    .scan_enable(scan_en),
    .clk_gated(clk_div4)
  );

  // Copy the phase on the core tree
  // The copy loads the next value of the source counter, so it stays in step even when
  // the core gate opens one edge after the counter starts.
  always_ff @(posedge clk_core_g) begin
    div_phase <= source_phase_next;
  end

  // Count cycles since rst_n went high
  always_ff @(posedge clk_core_g) begin
    if (!rst_n) begin
      cycles_since_reset <= '0;
    end else if (cycles_since_reset != 5'(COUNT_LIMIT)) begin
      cycles_since_reset <= cycles_since_reset + 5'd1;
    end
  end

  // Release on a div4 edge at least 16 cycles after rst_n is sampled high
  always_comb begin
    release_next = rst_n
                   && (rst_core_n
                       || (cycles_since_reset >= 5'(RELEASE_WAIT_CYCLES) && div_phase == 2'd3));
  end

  always_ff @(posedge clk_core_g) begin
    rst_core_n <= release_next;
  end

  always_ff @(posedge clk_div2) begin
    rst_div2_n <= release_next;
  end

  always_ff @(posedge clk_div4) begin
    rst_div4_n <= release_next;
  end

  // Open the west port 24 cycles after rst_n goes high
  always_ff @(posedge clk_core_g) begin
    port_ready <= rst_n && (port_ready || cycles_since_reset == 5'(PORT_READY_CYCLES - 1));
  end

  // Hold the assertion until a reset has been seen
  // Registers and gate latches start at any value, and rst_div4_n can read high before its
  // first edge. Synthesis defines SYNTHESIS and builds nothing of this block.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that every div4 edge is a div2 and a core edge
  always @(posedge clk_div4) begin
    if (rst_div4_n && reset_seen) begin
      assert (clk_div2 && clk_core_g);
    end
  end
`endif

endmodule
