ANTHEM-MLSE verification plan
=============================

The testbench ``tb/anthem_tb.sv`` drives ``anthem_mlse`` from stimulus files
and compares every east output cycle with the expected file that the reference
model wrote. The files are made by ``tests/gen_cases.py`` and committed in
``tests/cases/``.

Vector files
------------

A run named ``NAME`` reads two files, one word per core cycle.

``tests/cases/NAME.stim.hex`` holds three hex digits a line:

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 11
     - end of the run (the line carries no other bit)
   * - 10
     - ``rst_n``
   * - 9
     - ``w_valid``
   * - 8
     - ``w_sob``
   * - 7
     - ``w_cfg``
   * - 6
     - 0
   * - 5:0
     - ``w_data``

``tests/cases/NAME.exp.hex`` holds two hex digits a line:

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 7
     - compare this cycle (0: the outputs are not compared)
   * - 6:5
     - 0
   * - 4
     - ``e_valid``
   * - 3
     - ``e_sob``
   * - 2
     - ``e_stat``
   * - 1:0
     - ``e_dec``

Cycle c is the time between rising clock edges c and c+1. The testbench
applies stimulus word c at the falling edge inside cycle c, so the engine
samples it on edge c+1, and compares the outputs with expected word c at the
same falling edge. A sample with ``w_sob`` in cycle t yields ``e_sob`` in cycle
``t + LAT_FIRST``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``test=workload``
     - ten blocks back to back on a channel case with adaptation on; prints
       ``FIGURE samples_per_kcycle`` and ``FIGURE latency_cycles``
   * - ``test=spacing``
     - 61/62-cycle gaps, packets of odd lengths, ``w_sob`` on all four divider
       phases; latency equal to the workload's (DR-1)
   * - ``test=config_inflight``
     - tap and target writes between back-to-back blocks while updates are in
       flight, freeze on and off (DR-2, DR-9)
   * - ``test=framing``
     - gap, early ``w_sob``, missing ``w_sob``, packet inside a block, aborts
       back to back; error counts in the right record (DR-8)
   * - ``test=reset``
     - reset at each divider phase and in mid-block, a block in the first
       accepted cycle after reset; latency repeats, outputs 0 (DR-6); after
       each reset but the first, ``clk_div2`` and ``clk_div4`` keep the phase
       that the reset sets (see Divider phase after reset)
   * - ``test=test_mode``
     - the same traffic clocked from ``tck`` with ``test_mode = 1``
   * - ``test=lms_converge``
     - wrong starting taps on a channel case; the error count falls
   * - ``test=fail_flag``
     - a channel that raises the failing-channel flag, and thresholds that
       clear it
   * - ``test=whitening``
     - coloured noise moves ``p`` and the decoders' target with it
   * - ``test=noiseless``
     - noiseless sequences decode without error for every three-symbol
       pattern and several values of ``p`` (DR-3)
   * - ``test=saturation``
     - a weak channel drives the centre tap bank to its positive limit of
       32767; the same channel delayed by 7 symbols drives bank 4 there, and
       at full gain pulls it back in steps of 2047 (``mu_ffe = 0``), so a
       wrong limit value moves tap 4 (120, not 119)
   * - ``test=twins``
     - noiseless sub-blocks whose even symbols avoid -3 and odd symbols avoid
       +3, at ``p`` from 64 to 127: each has a twin, 2 lower on even steps and
       2 higher on odd ones, with the same branch metrics at every ``p``, so
       the decisions show the state at which the traceback starts and the
       first survivor word it reads

The testbench fails on any compared cycle that differs, on an ``e_sob`` that
does not come exactly ``LAT_FIRST`` cycles after a ``w_sob``, on a divider
phase after a reset other than the specification's, and on its watchdog.

Divider phase after reset
-------------------------

The specification (Reset) clears ``div_phase`` in the first cycle that
samples ``rst_n`` low, so each reset fixes the phase of ``clk_div2`` and
``clk_div4``. The latency is the same at every phase, so no east output
shows it, and the divided clocks reach no port. The testbench reads them at
the pins of the SRAM macros instead. The macro model
``tb/fakeram7_256x32.sv`` counts its clock edges and the edges at which
``we_in`` is high in the package ``anthem_macro_pins``; the testbench reads
and clears the counts at every falling clock edge. All eight macros run on
``clk_div2``. The four history rings share one write enable, which is high
only at ``clk_div4`` edges, and the survivor banks raise at most two at a
time, so an edge at which three or more macros see ``we_in`` high is a
history write slot and a ``clk_div4`` edge.

For a reset whose first low word is in cycle c, cycle k has ``div_phase``
(k - c - 1) mod 4. From edge c + 2 to the next reset, the testbench
requires a ``clk_div2`` edge exactly at the edges with an even k - c - 1,
and each history write slot from edge c + 9 on at an edge with k - c - 1 a
multiple of 4. Edge c + 1 still follows the phase before the clear, and a
write enable set before the reset reaches the macros until the div2 reset
clears it. A reset after which the macros show no ``clk_div2`` edge or no
history write slot fails the run. The latency check on every block shows
that latency repeats after each reset.

The power-up reset is not judged. The divider registers have no reset, and
their clear waits for a low sample of ``rst_n`` that follows a high one, so
from a random start the first release may come at any of the four phases;
the testbench holds ``rst_n`` low from time 0.

``test=reset`` judges four resets: 1, 2, 3 and 4 cycles low, at divider
phases 0, 1, 2 and 3 counted from the previous reset, during a block's
decisions, during its record and in mid-block. Its log gives, for the reset
of cycle 744, 638 ``clk_div2`` edges and 314 history write slots.

Sign-off's gatesim check, run with this testbench on the synthesized and
final netlists of run ``full-pass`` (a copy of the configuration that points
at that run's results), passes 24 of 24 items; the reset run judges the same
four resets there from all ones and from three random starts.

Faults planted in a copy of the sources, each run with
``scripts/run_bench.sh reset`` (at the commit that adds this section):

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - ``anthem_clk`` clears the divider to 2, not 0
     - fails, 1,722 check errors: history write slots 2 edges off from
       edge 767 on
   * - clears it to 1
     - fails, 8,695 check errors: ``clk_div2`` on the wrong edges from edge 746
   * - no clear (``rst_n`` stuck at 1 in ``rst_n || reset_low_seen``, a
       mutant of sign-off's draw)
     - fails, 4,045 check errors
   * - the macro model counts no write enable
     - fails: no history write slot after each of the four resets
   * - the macro model counts nothing
     - fails, 3,489 check errors

Coverage
--------

Run ``signoff run signoff/anthem_mlse.toml --only
lock,design,bench,coverage,mutants -j 4`` (at the commit that adds the
Mutants section, coverage 42 s): 1,301 of 1,318 lines (98.7%) and 474 of
482 branches (98.3%) are reached by the twelve runs, against 90%. The lines
and branches added since the previous figures (1,261 of 1,278 and 454 of
462) are the assertion guards, all reached. The
tool lists its misses in ``coverage/uncovered.txt`` of its output folder.
The eight branches that no run reaches, and why:

.. list-table::
   :header-rows: 1

   * - Place
     - Branch
     - Why no run reaches it
   * - ``anthem_frm`` line 118
     - framing count saturates on an abort
     - needs the framing count and the aborted block's own count to sum
       past 15; ``test=framing`` aborts blocks at counts of a few errors
   * - ``anthem_lms`` line 254
     - ``p`` saturates at +127
     - needs ``p`` within one update of +127 and an update that pushes it
       up; ``test=whitening`` moves ``p`` from 0 to -72 only
   * - ``anthem_lms`` line 256
     - ``p`` saturates at -128
     - as above, at -128
   * - ``anthem_lms`` line 270
     - a bank saturates at -32768
     - ``test=saturation`` drives bank 4 to +32767 only
   * - ``anthem_pf`` line 171, else
     - a kept tail token meets a held head
     - needs two queued tokens held over one cycle; the runs never hold
       more than one
   * - ``anthem_pf`` line 183, both arms
     - a new token meets a full or half-full queue
     - as above: no run queues a token behind two held ones
   * - ``anthem_pf`` line 195, else
     - a pair meets a full queue (``queue_overflow``)
     - the queue is sized so that it never fills; the branch raises
       ``queue_overflow``, which an assertion in ``anthem_pf`` checks on
       every cycle of every run

The five points that the tool leaves out lie in constant functions or in
code that parameters switch off. No run was written for these branches.

Assertions
----------

The RTL holds 16 assertions in ten files. They act in every bench run, where
a failed assertion fails the run. Sign-off's mutant runs read the RTL
without them, and the netlists have none. Each file keeps its assertions in
an ```ifndef SYNTHESIS`` block with a ``reset_seen`` register, which turns 1
at the first edge of the assertions' clock that samples their reset low;
each assertion is disabled while its reset is low or ``reset_seen`` is 0.
Registers start at any value, and an internal reset can read high before
its first edge, so ``disable iff`` on the reset alone did not hold them:
from random starts (``+verilator+rand+reset+2``, seeds 2 and 3)
``shift_done_in_time`` in ``anthem_lms_grad`` and the stream contract in
``anthem_vit_buffer`` fired at time 0.

Runs at the commit that adds this section:

* ``BENCH_ARGS="+verilator+rand+reset+2 +verilator+seed+N"
  scripts/run_bench.sh`` for N = 1 to 10, and once with
  ``+verilator+rand+reset+1``: twelve of twelve runs pass every time, and no
  assertion fires.
* With a fault planted in a copy of the sources (the ``shift_left``
  counter of ``anthem_lms_grad`` never counts down), ``test=workload``
  fails on ``shift_done_in_time`` at 1.672 us, long after the reset, from
  zeros and from three random starts.
* Synthesis reads the RTL with ``SYNTHESIS`` defined. Read as the flow reads
  it (``read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs
  --ignore-assertions``, then ``proc`` and ``opt_clean``), the RTL before
  and after the guards gives the same statistics in every module, 7,184
  cells in all. Sign-off's design check accepts the blocks.

Mutants
-------

Run ``signoff run signoff/anthem_mlse.toml --only
lock,design,bench,coverage,mutants -j 4`` (at the commit that adds this
section, mutants 504 s): 26 of 30 mutants caught (86.7%, bar 85%) and 17 of
20 in control logic (85%, bar 70%); one mutant set aside by rule. The draw is
that of run ``full-pass``, with one line number moved. ``test=reset``
catches the divider clear
(``rst_n`` stuck at 1 in ``rst_n || reset_low_seen`` of ``anthem_clk``)
through the divider-phase check.

The four survivors of the main draw change no output, for the reasons
below, so no test at the ports was written for them. Each was also planted
in a copy of the sources and run with assertions off, as sign-off runs
mutants:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no output changes
     - Run
   * - ``u_vit_a`` traceback: row 0 selected on every decision write
     - the extra writes land in the pass's own bank, and the pass writes
       row 0 last, before any read
     - planted in both decoders: the twelve runs and the 52 abort runs
       below pass
   * - ``u_out``: ``lms_num`` resets to 2
     - read only with ``lms_valid``, which is 0 in reset
     - the twelve runs and the 52 abort runs pass
   * - ``u_pf``: no abort token to decoder A (``sent_a`` held at 0)
     - the pass of the aborted attempt runs on; a restart's first pair
       resets the decoder's buffer; a pass that finishes fills banks that
       the restart rewrites before they are read
     - 52 runs with 308 aborts: at eleven samples from 2 to 510, by a gap
       or an early ``w_sob``, restarted 0 to 900 cycles later, each after a
       complete block: all pass. With assertions on, the stream contract of
       ``anthem_vit_buffer`` fires
   * - ``u_vit_b`` state 2: bit 14 of ``cand_0`` inverted in the compare
       ``cand_3 < cand_0``
     - that compare decides only when ``cand_3 < cand_2`` and
       ``cand_0 <= cand_1``, which the search found in no step of a state
       whose older symbol is an inner level
     - a search over the model's add-compare-select: every ``p`` and ``y``
       at the first step, and 138,000 sub-blocks of random ``y`` (uniform,
       noisy levels, small values) at 23 values of ``p`` from -128 to 127:
       the condition comes only in the eight states whose older symbol is
       an outer level

The three control survivors change no output either, and each, planted the
same way, passes the twelve runs and the 52 abort runs: the gradient shift
counting down in a gradient step (no step comes while it counts, which
``shift_done_in_time`` checks), decoder B's abort token lost (as for
decoder A), and the error count published on every cycle (it holds the
finished block's count from its last step to the next block's first, and
the record reads it in between). The abort runs and the search are not part
of the bench.

Layout netlists
---------------

Run ``full-pass`` (``runs/full-pass.rst``):

* Gate-level simulation (sign-off ``gatesim``): the bench's twelve runs pass
  on the synthesized and on the final netlist, from three random starts and
  from all ones (24 of 24 items).
* Scan flush (``make scan_flush_final``, ``scripts/scan_flush.sh``): the
  eight chains of the final netlist return a 256-bit pattern each, 0 errors.
  The same flush on a copy with the scan inputs of two flops swapped
  (``tests/scan/swap_scan_inputs.py``) fails with 536 errors, so the flush
  detects a broken chain.
* Equivalence (sign-off ``equiv``): the final netlist is proved equal to the
  synthesized one with ``scan_en`` at 0.
