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

  // Clear the divider at the start of a reset and hold it through a long one
  // These source-clock registers have no reset of their own: rst_n is their reset. c is the first
  // cycle with rst_n low and r the first cycle with rst_n high after it (edges c + 1 and r + 1
  // sample them), L = r - c.
  // - Edge c + 1, the first low sample, loads 0, as in release 1.0, and edges c + 2 to c + 4
  //   count. A reset of L = 1 to 4 cycles keeps release 1.0's divider: clk_div2 rises on c + 3,
  //   c + 5 and every second edge after, clk_div4 on c + 5 and every fourth.
  // - From edge c + 5, the fifth consecutive low sample, every low sample loads 0 (design review
  //   DR-12). After the clk_div2 and clk_div4 edge of c + 5 no divided edge comes until clk_div2
  //   rises on r + 2 and clk_div4 on r + 4, so no divided period is shortened.
  // - rst_n low from power-up on the first 5 rising edges of clk_core defines the divider on the
  //   fifth, whatever the registers powered up in, in silicon and in a four-state simulation of
  //   the netlist. After 4 low edges the netlist's divider stays unknown.
  // The low samples are kept in a shift register and not a counter: a counter that powers up
  // unknown stays unknown in a four-state simulation, while the shift register holds four known
  // samples after four edges.
  localparam int SHORT_RESET_MAX_CYCLES = 4;

  logic [SHORT_RESET_MAX_CYCLES-1:0] low_sample_history;  // bit i: rst_n low i + 1 edges ago
  logic previous_sample_low;
  logic long_reset;
  logic divider_clear;

  always_comb begin
    previous_sample_low = low_sample_history[0];
    long_reset = &low_sample_history;
    divider_clear = !rst_n && (!previous_sample_low || long_reset);
  end

  // An unknown divider_clear takes the count branch, so a four-state simulation of the RTL, like
  // one of the netlist, keeps the divider unknown after a power-up reset of fewer than 5 cycles.
  always_comb begin
    if (divider_clear) begin
      source_phase_next = 2'd0;
    end else begin
      source_phase_next = source_phase + 2'd1;
    end
  end

  always_ff @(posedge clk_source) begin
    low_sample_history <= {low_sample_history[SHORT_RESET_MAX_CYCLES-2:0], !rst_n};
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
  // After a reset of 5 or more cycles, cycles_since_reset is k and div_phase is k mod 4 after
  // edge r + k, so the release comes on edge r + 20 (k = 19), a clk_div4 edge 19 cycles after
  // edge r + 1. Before it the reset registers load 0 on the clk_div4 edges c + 5, r + 4, r + 8,
  // r + 12 and r + 16 (5), on the clk_div2 edges c + 3, c + 5 and r + 2 to r + 18 (11), and on
  // every core edge from c + 1 (L + 19). After a reset of L = 1 to 4 cycles the divider keeps
  // counting from edge c + 1, clk_div4 rises on c + 5 + 4m, and the release comes on edge c + 21
  // (r + 21 - L), after 4 clk_div4 edges (c + 5 to c + 17), 9 clk_div2 edges (c + 3 to c + 19)
  // and 20 core edges (c + 1 to c + 20) that load the reset, as in release 1.0. After a power-up
  // reset the edges before c + 6 are unknown, which leaves 4 clk_div4 edges (r + 4 to r + 16) and
  // 9 clk_div2 edges (r + 2 to r + 18). The div_phase test keeps the release on a clk_div4 edge
  // by construction.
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
  // port_ready is 1 from edge r + 24, four cycles after the release, so the word of cycle r + 24
  // is the first one accepted.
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
