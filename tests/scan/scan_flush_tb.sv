// Scan chain flush bench

module scan_flush_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAIN_COUNT = 8;
  localparam int MAX_CYCLES = 8192;
  localparam real TCK_PERIOD_NS = 10.0;
  localparam int REPORT_LIMIT = 10;

  // Design ports
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic [5:0] w_data = '0;
  logic w_valid = 1'b0;
  logic w_sob = 1'b0;
  logic w_cfg = 1'b0;
  logic tck = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [1:0] e_dec;
  logic e_valid;
  logic e_sob;
  logic e_stat;
  logic [CHAIN_COUNT-1:0] scan_out;

  anthem_mlse dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .w_data(w_data),
    .w_valid(w_valid),
    .w_sob(w_sob),
    .w_cfg(w_cfg),
    .tck(tck),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .e_dec(e_dec),
    .e_valid(e_valid),
    .e_sob(e_sob),
    .e_stat(e_stat),
    .scan_out(scan_out)
  );

  // Run settings
  int chain_length [CHAIN_COUNT];
  int pattern_bits = 256;
  int seed = 1;
  int run_cycles = 0;

  // Shifted and observed bits
  logic [CHAIN_COUNT-1:0] pattern [MAX_CYCLES];
  logic [CHAIN_COUNT-1:0] observed [MAX_CYCLES];

  // Results
  int errors = 0;

  // scan clock
  // clk_core stays low: in shift mode the clock mux passes tck to all three roots.
  always begin
    #(TCK_PERIOD_NS / 2.0);
    tck = ~tck;
  end

  // read the chain lengths
  task automatic read_settings();
    string name;
    int length;
    int longest;

    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      name = $sformatf("chain%0d_length=%%d", chain);
      if (!$value$plusargs(name, length)) begin
        $display("SCAN FLUSH FAIL: plusarg +chain%0d_length missing", chain);
        $finish;
      end
      if (length < 1) begin
        $display("SCAN FLUSH FAIL: chain %0d has length %0d", chain, length);
        $finish;
      end
      chain_length[chain] = length;
      if (length > longest) begin
        longest = length;
      end
    end
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    void'($value$plusargs("seed=%d", seed));
    run_cycles = longest + pattern_bits + 1;
    if (run_cycles > MAX_CYCLES) begin
      $display("SCAN FLUSH FAIL: %0d cycles exceed the bench limit of %0d", run_cycles, MAX_CYCLES);
      $finish;
    end
  endtask

  // make the pattern
  task automatic make_pattern();
    void'($urandom(seed));
    for (int cycle = 0; cycle < run_cycles; cycle++) begin
      pattern[cycle] = CHAIN_COUNT'($urandom());
    end
  endtask

  // shift the pattern through every chain
  // Each cycle samples scan_out at the falling edge of tck, then drives the
  // next scan_in bit, which the following rising edge takes. The bit driven in
  // cycle t is therefore seen in cycle t + length.
  task automatic shift_pattern();
    for (int cycle = 0; cycle < run_cycles; cycle++) begin
      @(negedge tck);
      observed[cycle] = scan_out;
      scan_in = pattern[cycle];
    end
  endtask

  // compare each chain with its pattern
  // Every SDFH stage inverts, so a chain of odd length returns the pattern
  // inverted. The latency is also measured on its own: the first delay at
  // which the whole pattern window comes back.
  function automatic int window_errors(int chain, int delay, logic inverted);
    int mismatches;
    logic expected_bit;

    mismatches = 0;
    for (int cycle = delay; cycle < delay + pattern_bits; cycle++) begin
      expected_bit = pattern[cycle - delay][chain] ^ inverted;
      if (observed[cycle][chain] !== expected_bit) begin
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  task automatic check_chains();
    logic inverted;
    logic expected_bit;
    int measured_length;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      inverted = chain_length[chain][0];
      for (int cycle = chain_length[chain]; cycle < run_cycles; cycle++) begin
        expected_bit = pattern[cycle - chain_length[chain]][chain] ^ inverted;
        if (observed[cycle][chain] !== expected_bit) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     observed[cycle][chain], expected_bit);
          end
        end
      end

      measured_length = -1;
      for (int delay = 1; delay + pattern_bits <= run_cycles; delay++) begin
        if (window_errors(chain, delay, inverted) == 0) begin
          measured_length = delay;
          break;
        end
      end
      if (measured_length != chain_length[chain]) begin
        errors++;
        $display("MISMATCH chain %0d: pattern returns after %0d cycles, expected %0d", chain,
                 measured_length, chain_length[chain]);
      end
      $display("FIGURE chain %0d: length %0d, pattern returns after %0d cycles, inverted %0d", chain,
               chain_length[chain], measured_length, inverted);
    end
  endtask

  // check scan_out in functional mode
  task automatic check_functional_mode();
    scan_en = 1'b0;
    #(TCK_PERIOD_NS);
    if (scan_out !== '0) begin
      errors++;
      $display("MISMATCH scan_out %b with scan_en low, expected 0", scan_out);
    end
  endtask

  initial begin
    read_settings();
    make_pattern();
    shift_pattern();
    check_chains();
    check_functional_mode();
    $display("FIGURE %0d cycles shifted, %0d pattern bits a chain, %0d errors", run_cycles, pattern_bits, errors);
    if (errors == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL: %0d errors", errors);
    end
    $finish;
  end
endmodule
