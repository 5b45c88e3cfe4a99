// Four-state reset bench: no control output is unknown after reset

// The design starts with every register, latch and memory word unknown, as a four-state
// simulator (Icarus) leaves it; the bench sets no value inside the design. Two runs, chosen
// with +run=NAME:
//   func   rst_n low from time 0 for +reset_cycles (default 1, the shortest reset that the
//          specification implies; see below), then blocks on the west port (the first in
//          the first accepted cycle, r + 24) and, with +second_reset=1, a second reset in the
//          middle of the second block's decisions and one more block after it. From cycle
//          c + 4 of the first reset (c = 0) to the end, any X or Z on e_valid, e_sob or e_stat
//          fails, and so does an X or Z on e_dec in a cycle with e_valid = 1. The three flags
//          must also follow the schedule of the interface specification (Transfers), so the
//          run cannot pass without output.
//   shift  test_mode = 1, scan_en = 1, tck running, scan_in known from time 0 and driven from
//          a fixed LFSR after each sample. After shift edge L every flop of a chain of L flops
//          holds a bit that came from scan_in, so bit i of scan_out must be known from the
//          sample after edge +chain<i>_length to the end; a length of 0 (ports tied, as in the
//          RTL) judges it from the first sample.
// +fail_run_check=1 (ECO 1, E2) also judges fail_run, bits 4:0 of the status record, with bit
// 5 (st_valid): words 29 to 31 of the first two records on e_dec carry bits 5:4, 3:2 and 1:0.
// With the func run's plan these are the records of blocks 0 and 2, each the first record
// after a reset (block 1 is cut by the second reset before its record). The first record after
// a reset carries fail_run 0 and bit 5 at 0 (specification, East output), whatever record[4:0]
// held: X from power-up before block 0's load, block 1's loaded value before block 2's. An X or
// Z in those six words, another value, or fewer than two records judged fails the run. The
// release 1.1 design carries 0 in these bits as well; the setting is for the ECO's netlist.
// +high_first=K holds rst_n high in cycles 0 to K-1 before the first reset (c = K). The
// divider's clear waits for a low sample of rst_n that follows a high one, so a gate netlist
// whose rst_n is low from time 0 keeps div_phase, and every divided domain, at X; K = 1 shows
// the power-up sequence that defines it. The default is 0.
// Reset length: the first low sample of rst_n (edge c + 1) drives the three internal resets
// low, and they stay low until the release, a clk_div4 edge at least 16 core cycles after edge
// r + 1. A reset of one cycle therefore holds the div4 domain in reset on at least 4 of its own
// edges, div2 on at least 8 and the core domain on at least 16, at any divider phase. At
// power-up the core gate's enable register loads its 1 on the first clk_core edge, so the low
// sample must come on edge 1 or later: rst_n low from time 0 through cycle 0 does that.
// The last line is "RESET_X PASS run=..." or "RESET_X FAIL run=...", and a failure ends in
// $fatal.

module anthem_reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Schedule of the specification
  localparam int PORT_READY = 24;
  localparam int BLOCK_SAMPLES = 512;
  localparam int LAT_FIRST = 1152;
  localparam int FIRST_STATUS = 1600;
  localparam int LAST_STATUS = 1631;
  localparam int RESET_UNSPECIFIED_CYCLES = 4;

  // Second reset: in the decisions of the second block, this many cycles after its e_sob
  localparam int SECOND_RESET_AFTER_SOB = 200;
  // Idle cycles after the last status word
  localparam int DRAIN_CYCLES = 16;
  // Samples after the longest chain is flushed in the shift run
  localparam int SHIFT_EXTRA_SAMPLES = 64;

  localparam int CHAIN_COUNT = 8;
  localparam int MAX_BLOCKS = 3;
  localparam int REPORT_LIMIT = 10;

  // Design ports
  logic clk_core;
  logic rst_n;
  logic [5:0] w_data;
  logic w_valid;
  logic w_sob;
  logic w_cfg;
  logic tck;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [1:0] e_dec;
  logic e_valid;
  logic e_sob;
  logic e_stat;
  logic [7:0] scan_out;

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

  // Settings
  string run_name = "";
  real period_ns = 1.0;
  real tck_ns = 10.0;
  int reset_cycles = 1;
  int high_first = 0;
  int second_reset = 1;
  int fail_run_check = 0;
  int chain_length [CHAIN_COUNT];

  // Plan of the functional run
  int block_count = 0;
  int block_sob [MAX_BLOCKS];
  int block_cut [MAX_BLOCKS];
  // 1 for a block whose w_sob is the first after a reset: its record carries fail_run 0, bit 5 at 0
  bit block_first_after_reset [MAX_BLOCKS];
  int first_reset_cycle = 0;
  int second_reset_cycle = -1;
  int last_cycle = 0;
  int judged_from = 0;

  // Results
  int x_errors = 0;
  int schedule_errors = 0;
  int valid_cycles = 0;
  int sob_cycles = 0;
  int status_cycles = 0;
  int judged_cycles = 0;
  int first_known_sample = -1;
  // fail_run check (+fail_run_check=1): records and words judged, values off the expected one
  localparam int FAIL_RUN_RECORDS = 2;
  localparam int FAIL_RUN_FIRST_WORD = 29;
  localparam int RECORD_WORDS = 32;
  int fail_run_records = 0;
  int fail_run_words = 0;
  int fail_run_errors = 0;
  logic [5:0] fail_run_seen = '0;
  // Signature of the east words (cycle and e_dec of every cycle with e_valid = 1), so that runs
  // of the RTL and of a netlist with the same settings can be compared by one number
  logic [31:0] east_signature = 32'h811C9DC5;
  logic [15:0] lfsr = 16'hACE1;

  // Report an unknown value; in the shift run the cycle is the shift sample
  task automatic report_x(int cycle, string signal_name, string value);
    x_errors++;
    if (x_errors <= REPORT_LIMIT) begin
      $display("X FOUND at %0.3f ns, cycle %0d: %s = %s", $realtime, cycle, signal_name, value);
    end
  endtask

  // Report a flag off its schedule
  task automatic report_schedule(int cycle, string what);
    schedule_errors++;
    if (schedule_errors <= REPORT_LIMIT) begin
      $display("SCHEDULE at %0.3f ns, cycle %0d: %s", $realtime, cycle, what);
    end
  endtask

  // Report a fail_run word off its expected value
  task automatic report_fail_run(int cycle, string what);
    fail_run_errors++;
    if (fail_run_errors <= REPORT_LIMIT) begin
      $display("FAIL_RUN at %0.3f ns, cycle %0d: %s", $realtime, cycle, what);
    end
  endtask

  // Next bit of a 16-bit Fibonacci LFSR (taps 16, 14, 13, 11)
  function automatic logic lfsr_step();
    logic feedback;
    feedback = lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10];
    lfsr = {lfsr[14:0], feedback};
    return feedback;
  endfunction

  // A PAM4 sample 8a, a in {-3, -1, 1, 3}, as the 6-bit word
  function automatic logic [5:0] next_sample();
    logic [1:0] symbol;
    symbol = {lfsr_step(), lfsr_step()};
    return 6'(16 * symbol - 24);
  endfunction

  // Plan the functional run
  // Block 0 starts in the first accepted cycle r + 24 and block 1 follows it without a gap.
  // The second reset falls in block 1's decisions, so block 1 is cut short and block 2 starts in
  // the first accepted cycle after that reset.
  task automatic plan_func();
    int release_cycle;
    int second_release;

    first_reset_cycle = high_first;
    release_cycle = first_reset_cycle + reset_cycles;
    block_sob[0] = release_cycle + PORT_READY;
    block_cut[0] = -1;
    block_first_after_reset[0] = 1;
    block_count = 1;
    last_cycle = block_sob[0] + LAST_STATUS;
    if (second_reset) begin
      block_sob[1] = block_sob[0] + BLOCK_SAMPLES;
      second_reset_cycle = block_sob[1] + LAT_FIRST + SECOND_RESET_AFTER_SOB;
      block_cut[1] = second_reset_cycle;
      block_first_after_reset[1] = 0;
      second_release = second_reset_cycle + reset_cycles;
      block_sob[2] = second_release + PORT_READY;
      block_cut[2] = -1;
      block_first_after_reset[2] = 1;
      block_count = 3;
      last_cycle = block_sob[2] + LAST_STATUS;
    end
    last_cycle += DRAIN_CYCLES;
    judged_from = first_reset_cycle + RESET_UNSPECIFIED_CYCLES;
  endtask

  // Drive the west port for cycle k (applied at the falling edge, taken at edge k + 1)
  task automatic apply_func(int cycle);
    bit in_reset;
    bit in_block;

    in_reset = (cycle >= first_reset_cycle && cycle < first_reset_cycle + reset_cycles)
               || (second_reset_cycle >= 0 && cycle >= second_reset_cycle
                   && cycle < second_reset_cycle + reset_cycles);
    rst_n = !in_reset;
    in_block = 0;
    for (int block = 0; block < block_count; block++) begin
      if (cycle >= block_sob[block] && cycle < block_sob[block] + BLOCK_SAMPLES) begin
        in_block = 1;
        w_sob = (cycle == block_sob[block]);
      end
    end
    w_valid = in_block;
    w_cfg = 0;
    if (in_block) begin
      w_data = next_sample();
    end else begin
      w_sob = 0;
      w_data = '0;
    end
  endtask

  // Expected flags of cycle k from the schedule (Transfers): valid, sob, stat
  function automatic logic [2:0] expected_flags(int cycle);
    int offset;
    logic [2:0] flags;

    flags = '0;
    for (int block = 0; block < block_count; block++) begin
      offset = cycle - block_sob[block];
      if (block_cut[block] >= 0 && cycle >= block_cut[block]) begin
        continue;
      end
      if (offset >= LAT_FIRST && offset <= LAST_STATUS) begin
        flags[2] = 1;
        flags[1] = (offset == LAT_FIRST);
        flags[0] = (offset >= FIRST_STATUS);
      end
    end
    return flags;
  endfunction

  // Judge e_dec in words 29 to 31 of the first two records (+fail_run_check=1)
  // Word w of block b's record comes in cycle block_sob[b] + FIRST_STATUS + w. Bits 5:0 of the
  // record are word 29's e_dec (bits 5:4), word 30's (3:2) and word 31's (1:0).
  task automatic judge_fail_run(int cycle);
    int offset;
    int word;
    int pair;
    logic [1:0] wanted;

    for (int block = 0; block < block_count; block++) begin
      offset = cycle - block_sob[block];
      word = offset - FIRST_STATUS;
      if (word < FAIL_RUN_FIRST_WORD || word >= RECORD_WORDS) begin
        continue;
      end
      if (block_cut[block] >= 0 && cycle >= block_cut[block]) begin
        continue;
      end
      if (fail_run_records >= FAIL_RUN_RECORDS) begin
        return;
      end
      pair = RECORD_WORDS - 1 - word;
      if (!block_first_after_reset[block]) begin
        report_fail_run(cycle, $sformatf("record of block %0d: the plan gives no expected fail_run", block));
        continue;
      end
      wanted = 2'b00;
      fail_run_words++;
      fail_run_seen[2 * pair +: 2] = e_dec;
      if ((^e_dec) === 1'bx) begin
        report_x(cycle, $sformatf("e_dec in word %0d of the record of block %0d (record bits %0d:%0d)",
                                  word, block, 2 * pair + 1, 2 * pair), $sformatf("%b", e_dec));
      end else if (e_dec !== wanted) begin
        report_fail_run(cycle, $sformatf("e_dec %b in word %0d of the record of block %0d (record bits %0d:%0d), expected %b: the first record after a reset carries fail_run 0 and bit 5 at 0",
                                         e_dec, word, block, 2 * pair + 1, 2 * pair, wanted));
      end
      if (word == RECORD_WORDS - 1) begin
        fail_run_records++;
        $display("run=func: record %0d (block %0d, w_sob in cycle %0d, first after a reset): bits 5:0 %b (bit 5 %b, fail_run %b), expected 000000",
                 fail_run_records, block, block_sob[block], fail_run_seen, fail_run_seen[5], fail_run_seen[4:0]);
      end
    end
  endtask

  // Judge the east port in cycle k (outputs read at the falling edge)
  task automatic judge_func(int cycle);
    logic [2:0] wanted;
    bit flags_known;

    if (cycle < judged_from) begin
      return;
    end
    judged_cycles++;
    flags_known = 1;
    if ((^e_valid) === 1'bx) begin
      report_x(cycle, "e_valid", $sformatf("%b", e_valid));
      flags_known = 0;
    end
    if ((^e_sob) === 1'bx) begin
      report_x(cycle, "e_sob", $sformatf("%b", e_sob));
      flags_known = 0;
    end
    if ((^e_stat) === 1'bx) begin
      report_x(cycle, "e_stat", $sformatf("%b", e_stat));
      flags_known = 0;
    end
    if (e_valid === 1'b1 && (^e_dec) === 1'bx) begin
      report_x(cycle, "e_dec (e_valid = 1)", $sformatf("%b", e_dec));
    end
    if (fail_run_check) begin
      judge_fail_run(cycle);
    end
    if (e_valid === 1'b1) begin
      valid_cycles++;
      east_signature = (east_signature ^ {cycle[23:0], 3'b000, e_sob, e_stat, 1'b0, e_dec}) * 32'h01000193;
    end
    if (e_sob === 1'b1) begin
      sob_cycles++;
    end
    if (e_stat === 1'b1) begin
      status_cycles++;
    end

    // The cycles of a reset's unspecified window carry no schedule
    if (second_reset_cycle >= 0 && cycle >= second_reset_cycle
        && cycle < second_reset_cycle + RESET_UNSPECIFIED_CYCLES) begin
      return;
    end
    wanted = expected_flags(cycle);
    if (flags_known && {e_valid, e_sob, e_stat} !== wanted) begin
      report_schedule(cycle, $sformatf("valid %b sob %b stat %b, the schedule gives %b %b %b",
                                       e_valid, e_sob, e_stat, wanted[2], wanted[1], wanted[0]));
    end
  endtask

  // The functional run
  task automatic run_func();
    real high_ns;
    real low_ns;

    plan_func();
    high_ns = period_ns / 2.0;
    low_ns = period_ns - high_ns;
    $display("run=func: clk_core %0.3f ns, rst_n low in cycles %0d to %0d, w_sob in cycle %0d",
             period_ns, first_reset_cycle, first_reset_cycle + reset_cycles - 1, block_sob[0]);
    if (second_reset) begin
      $display("run=func: w_sob in cycles %0d (cut by the second reset) and %0d; second reset in cycles %0d to %0d",
               block_sob[1], block_sob[2], second_reset_cycle, second_reset_cycle + reset_cycles - 1);
    end
    $display("run=func: flags judged from cycle %0d to %0d", judged_from, last_cycle);

    // rst_n is low from time 0 (high up to cycle high_first - 1 with +high_first); cycle k is
    // rising edge k, then judge and drive at the falling edge
    rst_n = (high_first > 0);
    #(low_ns);
    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      clk_core = 1;
      #(high_ns);
      clk_core = 0;
      judge_func(cycle);
      apply_func(cycle);
      #(low_ns);
    end

    // Output must have come: every block's flags at their cycles, the cut block up to its reset
    if (valid_cycles == 0) begin
      report_schedule(last_cycle, "e_valid never rose");
    end
    if (fail_run_check && (fail_run_records != FAIL_RUN_RECORDS
                           || fail_run_words != FAIL_RUN_RECORDS * (RECORD_WORDS - FAIL_RUN_FIRST_WORD))) begin
      report_fail_run(last_cycle, $sformatf("%0d records and %0d words judged, not %0d and %0d",
                                            fail_run_records, fail_run_words, FAIL_RUN_RECORDS,
                                            FAIL_RUN_RECORDS * (RECORD_WORDS - FAIL_RUN_FIRST_WORD)));
    end
  endtask

  // The shift run
  // Sample k is read at the falling edge of tck that follows rising edge k (k from 1), and the
  // next scan_in bit is driven there. Bit i of scan_out is judged from sample chain_length[i].
  task automatic run_shift();
    int longest;
    int samples;
    real high_ns;
    real low_ns;

    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    samples = longest + SHIFT_EXTRA_SAMPLES;
    judged_from = (longest > 0) ? longest : 1;
    last_cycle = samples;
    high_ns = tck_ns / 2.0;
    low_ns = tck_ns - high_ns;
    $display("run=shift: tck %0.3f ns, longest chain %0d, %0d samples", tck_ns, longest, samples);

    rst_n = 1;
    #(low_ns);
    for (int sample = 1; sample <= samples; sample++) begin
      tck = 1;
      #(high_ns);
      tck = 0;
      judged_cycles++;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (sample >= chain_length[chain] && (^scan_out[chain]) === 1'bx) begin
          report_x(sample, $sformatf("scan_out[%0d]", chain), $sformatf("%b", scan_out[chain]));
        end
      end
      if (first_known_sample < 0 && (^scan_out) !== 1'bx) begin
        first_known_sample = sample;
      end
      scan_in = {lfsr_step(), lfsr_step(), lfsr_step(), lfsr_step(),
                 lfsr_step(), lfsr_step(), lfsr_step(), lfsr_step()};
      #(low_ns);
    end
  endtask

  initial begin : sequencer
    string figures;
    int length_setting;

    // Inputs are known from time 0; nothing inside the design is set
    clk_core = 0;
    tck = 0;
    rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    w_data = '0;
    w_valid = 0;
    w_sob = 0;
    w_cfg = 0;

    if (!$value$plusargs("run=%s", run_name)) begin
      run_name = "";
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("tck_ns=%f", tck_ns));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("second_reset=%d", second_reset));
    void'($value$plusargs("high_first=%d", high_first));
    void'($value$plusargs("fail_run_check=%d", fail_run_check));
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      length_setting = 0;
      void'($value$plusargs($sformatf("chain%0d_length=%%d", chain), length_setting));
      chain_length[chain] = length_setting;
    end

    if (run_name == "func" && reset_cycles >= 1 && high_first >= 0) begin
      run_func();
      figures = $sformatf("reset_cycles=%0d high_first=%0d second_reset=%0d cycles=%0d judged_from=%0d x_errors=%0d schedule_errors=%0d valid_cycles=%0d sob_cycles=%0d stat_cycles=%0d east_signature=%08h",
                          reset_cycles, high_first, second_reset, last_cycle + 1, judged_from, x_errors,
                          schedule_errors, valid_cycles, sob_cycles, status_cycles, east_signature);
      if (fail_run_check) begin
        figures = $sformatf("%s fail_run_records=%0d fail_run_words=%0d fail_run_errors=%0d",
                            figures, fail_run_records, fail_run_words, fail_run_errors);
      end
    end else if (run_name == "shift") begin
      test_mode = 1;
      scan_en = 1;
      run_shift();
      figures = $sformatf("samples=%0d judged_from=%0d first_known_sample=%0d x_errors=%0d",
                          last_cycle, judged_from, first_known_sample, x_errors);
    end else begin
      $display("RESET_X FAIL run=%s: no run of that name, or +reset_cycles below 1", run_name);
      $fatal(1, "bad settings");
    end

    if (x_errors == 0 && schedule_errors == 0 && fail_run_errors == 0 && judged_cycles > 0) begin
      $display("RESET_X PASS run=%s %s", run_name, figures);
      $finish;
    end
    $display("RESET_X FAIL run=%s %s", run_name, figures);
    $fatal(1, "reset_x: run %s failed", run_name);
  end
endmodule
