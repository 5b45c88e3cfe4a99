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
       phases; latency equal to the workload's (DR-1); mid-traffic resets of
       6, 5 and 12 cycles (see Mid-traffic resets)
   * - ``test=config_inflight``
     - tap and target writes between back-to-back blocks while updates are in
       flight, freeze on and off (DR-2, DR-9); block 4 directly after block 3
       at divider phase 2 with block 0's update (see Back to back with an
       update); a mid-traffic reset of 12 cycles before the traffic
   * - ``test=framing``
     - gap, early ``w_sob``, missing ``w_sob``, packet inside a block, aborts
       back to back; error counts in the right record (DR-8); mid-traffic
       resets of 6 and 5 cycles
   * - ``test=reset``
     - resets of 1, 2, 3 and 4 cycles at divider phases 0, 3, 1 and 2, in
       mid-block, while decisions leave and during a record; a mid-traffic
       reset of 100 cycles; a block in the first accepted cycle after reset;
       latency repeats, outputs 0 (DR-6); after each reset but the first,
       ``clk_div2`` and ``clk_div4`` keep the phase that the reset sets and the
       release comes on the specification's edge (see Divider phase after
       reset); blocks k+4 directly after block k+3 with block k's update at
       divider phases 2 and 1
   * - ``test=test_mode``
     - the spacing traffic of four blocks clocked from ``tck`` with
       ``test_mode = 1``, and mid-traffic resets of 5, 12, 6, 5 and 6 cycles
   * - ``test=lms_converge``
     - wrong starting taps on a channel case; the error count falls
   * - ``test=fail_flag``
     - a channel that raises the failing-channel flag, and thresholds that
       clear it. Block 3 (block number 3) counts 69 errors against an
       ``err_limit`` of 68 and fails by one error; the limit written after
       it, 70, differs in bit 1 only and would pass it, so a block limit
       that takes a later write shows in block 4's record (survivor 109 of
       release 1.1's mutants). ``mu_ffe = 15``, the longest gradient shift,
       runs between back-to-back blocks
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
does not come exactly ``LAT_FIRST`` cycles after a ``w_sob``, on divided
clock edges after a reset other than the specification's, on a first history
write slot after a reset that is not 4 cycles after the specification's
release edge, and on its watchdog.

Divider phase after reset
-------------------------

The specification (Reset) clears ``div_phase`` in the first cycle that
samples ``rst_n`` low, and holds it through a reset of 5 cycles or more, so
each reset fixes the phase of ``clk_div2`` and ``clk_div4``. The latency is
the same at every phase, so no east output shows it, and the divided clocks
reach no port. The testbench reads them at the pins of the SRAM macros
instead. The macro model ``tb/fakeram7_256x32.sv`` counts its clock edges and
the edges at which ``we_in`` is high in the package ``anthem_macro_pins``;
the testbench reads and clears the counts at every falling clock edge. All
eight macros run on ``clk_div2``. The four history rings share one write
enable, which is high only at ``clk_div4`` edges, and the survivor banks
raise at most two at a time, so an edge at which three or more macros see
``we_in`` high is a history write slot and a ``clk_div4`` edge.

Let c be the first cycle with ``rst_n`` low and r the first cycle with
``rst_n`` high after it. The testbench reads r from the stimulus file. From
edge c + 2 to the next reset it requires a ``clk_div2`` edge exactly at
these edges k, and each history write slot from edge c + 9 on at a
``clk_div4`` edge:

.. list-table::
   :header-rows: 1

   * - Reset
     - Edges
     - ``clk_div2`` edge
     - ``clk_div4`` edge
   * - 1 to 4 cycles
     - every edge from c + 2
     - k - c - 1 even
     - k - c - 1 a multiple of 4
   * - 5 cycles or more
     - c + 2 to c + 5
     - k - c - 1 even (c + 3 and c + 5)
     - k - c - 1 a multiple of 4 (c + 5)
   * -
     - c + 6 to r + 1
     - none
     - none
   * -
     - from r + 2
     - k - r even
     - k - r a multiple of 4

Edge c + 1 still follows the phase before the clear, and a write enable set
before the reset reaches the macros until the div2 reset clears it.

The release of the internal resets reaches no port either. It comes on edge
c + 21 after a reset of 1 to 4 cycles and on edge r + 20 after a longer one.
The history unit sets the rings' write enable on every ``clk_div2`` edge of
``div_phase`` 1 once its div2 reset is released, whether a sample waits or
not, so the macros see the first history write slot on the ``clk_div4`` edge
4 cycles after the release. The testbench requires the first history write
slot from edge c + 9 on to come on edge c + 25 after a short reset and
r + 24 after a long one. A reset after which the macros show no ``clk_div2``
edge or no history write slot fails the run. The latency check on every
block shows that latency repeats after each reset. The log gives one line a
reset with the ``clk_div2`` edges, the write slots, the edges without a
divided edge, the first write slot and the release edge.

The power-up reset is not judged. The divider registers have no reset, and
the divider is defined only from the fifth low sample of ``rst_n``; the
testbench holds ``rst_n`` low from time 0.

The bench judges 16 resets: the four resets of 1 to 4 cycles in
``test=reset`` and the twelve mid-traffic resets below. In ``test=reset``
the four short resets come at divider phases 0, 3, 1 and 2 (the phase of
cycle c by the previous reset's rule), in mid-block, while a block's
decisions leave, during a record and in mid-block. The log of
``test=reset`` gives, for the reset of cycle 1995 (1 cycle low), 640
``clk_div2`` edges and 315 history write slots, the first on edge 2020.

Sign-off's gatesim check, run with this testbench on the synthesized and
final netlists of run ``full-pass`` (a copy of the configuration that points
at that run's results), passes 24 of 24 items; the reset run judged the four
short resets there from all ones and from three random starts. The
mid-traffic resets have not been run on a netlist.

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

The long-reset rule and the release check were each run once on a bad
input, in a copy of the testbench and the vectors, with
``scripts/run_bench.sh spacing`` (locked RTL):

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the divider check takes the short rule for every reset length
     - fails, 12,108 check errors: no ``clk_div2`` edge on edge 243, 7 edges
       after the reset of cycle 236 (6 cycles low), where the short rule
       wants one
   * - the release expected on edge r + 19
     - fails, 3 check errors: the first history write slot comes on edges
       266, 8288 and 10006, not 265, 8287 and 10005
   * - the expected file with one decision changed in the first block after
       the 12-cycle reset (line 11159)
     - fails, 1 mismatch in cycle 11158

Mid-traffic resets
------------------

Twelve resets start while a block is in flight: four each of 5, 6 and 12 or
more cycles, each length once at each divider phase of cycle c. In the five
that come first in their run, the cut block takes a write of ``p = 70`` at
its ``w_sob``, which the reset must clear. After each reset, cycle r carries
a word that the port must ignore, and cycle r + 24 the first word that it
takes: the address word of a taps packet or a ``w_sob``. The block that
follows is compared with the model on all 448 decisions and 32 record words,
and its latency is checked. Where the reset is the first in its run, the
run's own traffic follows from r + 24, with the same divider phases as
before the reset was added.

The block in flight is cut in mid-block after about 200 samples
("samples"), is complete and in the decoders ("decoding"), or has its
decisions or its record on the east port ("decisions", "record"). The words
from r to r + 23 are a ``w_sob`` and 23 samples ("block"), 24 packet words
from address 40 that write ``p``, the step sizes, the limits and ``freeze``
("packet"), one sample without ``w_sob`` in cycle r ("sample"), or a write of
the centre tap to -64 in cycles r to r + 2 ("write"). The generator prints
each reset's row. The last two columns are from the runs' logs
(``scripts/run_bench.sh``, locked RTL):

.. list-table::
   :header-rows: 1

   * - Run
     - c
     - Cycles low
     - Phase in c
     - In flight
     - Cycles r to r + 23
     - Cycle r + 24
     - Edges without a divided edge
     - First write slot (release)
   * - ``spacing``
     - 236
     - 6
     - 0
     - samples
     - block
     - packet word
     - 2
     - 266 (262)
   * - ``spacing``
     - 8259
     - 5
     - 1
     - decoding
     - packet
     - packet word
     - 1
     - 8288 (8284)
   * - ``spacing``
     - 9970
     - 12
     - 2
     - samples
     - write
     - ``w_sob``
     - 8
     - 10006 (10002)
   * - ``config_inflight``
     - 237
     - 12
     - 1
     - samples
     - packet
     - packet word
     - 8
     - 273 (269)
   * - ``framing``
     - 238
     - 6
     - 2
     - samples
     - block
     - packet word
     - 2
     - 268 (264)
   * - ``framing``
     - 9184
     - 5
     - 0
     - decisions
     - sample
     - packet word
     - 1
     - 9213 (9209)
   * - ``reset``
     - 239
     - 100
     - 3
     - samples
     - sample
     - ``w_sob``
     - 96
     - 363 (359)
   * - ``test_mode``
     - 239
     - 5
     - 3
     - samples
     - sample
     - packet word
     - 1
     - 268 (264)
   * - ``test_mode``
     - 3804
     - 12
     - 0
     - decisions
     - block
     - ``w_sob``
     - 8
     - 3840 (3836)
   * - ``test_mode``
     - 5965
     - 6
     - 1
     - record
     - sample
     - packet word
     - 2
     - 5995 (5991)
   * - ``test_mode``
     - 7677
     - 5
     - 2
     - decoding
     - write
     - ``w_sob``
     - 1
     - 7706 (7702)
   * - ``test_mode``
     - 9341
     - 6
     - 3
     - samples
     - packet
     - packet word
     - 2
     - 9371 (9367)

Every run passes on the locked RTL. For each reset the bench checks the
divided edges and the release at the macros (Divider phase after reset), the
east outputs at 0 from c + 4 (the expected file and the east-port check),
and, through the expected file, that the words before r + 24 are ignored and
the word of r + 24 is taken.

The words were chosen so that a port that opens on the wrong cycle changes
the expected file. A study with the model, not part of the bench, opened the
port of one reset at a time in cycle r, r + 23 or r + 25 and counted the
compared cycles of the expected file that change:

.. list-table::
   :header-rows: 1

   * - Run, c
     - Open from r
     - Open from r + 23
     - Open from r + 25
   * - ``spacing``, 236
     - 2,112
     - 1
     - 3,707
   * - ``spacing``, 8259
     - 202
     - 335
     - 296
   * - ``spacing``, 9970
     - 350
     - 0
     - 480
   * - ``config_inflight``, 237
     - 4,385
     - 6,156
     - 5,909
   * - ``framing``, 238
     - 1,605
     - 1
     - 3,139
   * - ``framing``, 9184
     - 1
     - 0
     - 325
   * - ``reset``, 239
     - 1
     - 0
     - 480
   * - ``test_mode``, 239
     - 1
     - 0
     - 1,396
   * - ``test_mode``, 3804
     - 1
     - 1
     - 487
   * - ``test_mode``, 5965
     - 1
     - 0
     - 324
   * - ``test_mode``, 7677
     - 358
     - 0
     - 480
   * - ``test_mode``, 9341
     - 213
     - 336
     - 330

A 0 stands where cycle r + 23 is idle. A single changed cycle is the
framing-error field of the first record after the reset: the sample of cycle
r, taken, would be a missing-``w_sob`` error.

Back to back with an update
---------------------------

The update of block k is applied when block k+3 completes and used from
block k+4 (specification, Update rule). Design review AR-3 asks for block
k+4 with its ``w_sob`` in the cycle after block k+3's last sample, with
block k's update applied, at each divider phase and against the model. The
RTL's assertions ``done_seen_once``, ``update_pending_once`` and
``bank_once_per_completion`` act in every run. The generator prints every
block k+4 whose ``w_sob`` directly follows block k+3, with its divider phase
and the state of block k's update, for ``config_inflight`` and ``reset``.

By the specification's phase rule, (t - r) mod 4 after the opening reset of
8 cycles, the runs hold these blocks with an applied update:

.. list-table::
   :header-rows: 1

   * - Run
     - ``w_sob`` of block k+4
     - Phase
     - Block k, settings
     - Cycles that change without the update
   * - ``config_inflight``
     - 2375
     - 2
     - block 0 (``w_sob`` 327), written taps, ``mu_ffe`` 6, ``mu_pf`` 3
     - 29
   * - ``reset``
     - 8451
     - 2
     - ``w_sob`` 6400, reset taps, ``mu_ffe`` 4, ``mu_pf`` 3,
       ``err_threshold`` 3
     - 14
   * - ``reset``
     - 9478
     - 1
     - ``w_sob`` 7427, as above
     - 3
   * - ``reset``
     - 9990
     - 1
     - ``w_sob`` 7939, as above
     - 0: it carries the counters of the block at 9478, and its own are in
       no record
   * - ``workload``
     - 2130 to 4690, six blocks
     - 2
     - blocks 0 to 5, ``mu_ffe`` 10, ``mu_pf`` 1
     - not counted
   * - ``framing``
     - 7932
     - 0
     - ``w_sob`` 5803; the block is cut while its decisions leave
     - not counted
   * - ``lms_converge``, ``whitening``, ``saturation``
     - 13, 12 and 8 blocks
     - 0; ``saturation`` also 3
     - adaptation on from block 0
     - not counted

The last column comes from a study with the model, not part of the bench: the
same stimulus with that one update left out. The changed cycles are record
words of block k+5 (``p`` and the error count of block k+4) and of later
blocks and, in ``config_inflight``, decisions of block k+5. All runs pass on
the locked RTL.
With this rule, the runs before this change held phase 2 already
(``config_inflight`` and ``workload``), and phases 0 and 3; phase 1 came with
the blocks of ``test=reset`` at 9478 and 9990.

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
In ECO 3's copy ``reset_seen`` is also cleared while ``test_mode`` is 1, so
the assertions stay off through a scan shift until the first reset after it
(microarchitecture, ECO 3).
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

Run ``release-1.1`` (sign-off at ``98f5e96``) drew 30 mutants over all
modules and 20 in control logic. It caught 27 of 30 (90%, bar 85%), with one
set aside by rule, and 16 of 20 in control logic (80%, bar 70%), with two
proved equivalent. Seven survived: 0, 5 and 12 of the main draw, and 93, 95,
107 and 109 of the control draw.

Run ``mut-1.1.1`` (``signoff run signoff/anthem_mlse.toml --only
lock,design,bench,mutants,coverage -j 15``, on the bench of release 1.1.1
with the twelve mid-traffic resets and the new ``fail_flag`` case; mutants
179 s, coverage 12 s) has the same configuration and so the same draw: 27 of
30 caught (90%, bar 85%), one set aside by rule, and 17 of 20 in control
logic (85%, bar 70%), two proved equivalent. ``test=fail_flag`` now catches
survivor 109. Coverage is 1,362 of 1,379 lines (98.8%) and 492 of 500
branches (98.4%), as in run ``release-1.1``. The other six survivors change
no east output under any traffic, for the reasons below. The release run of
1.1.1 repeats these checks; its figures are in the release notes.

The planted runs below were made on the bench of commit ``c076138``, before
the mid-traffic resets, with the same ``fail_flag`` stimulus as now; that
bench's model left the cycles after a reset uncompared. They were not
repeated on the bench of release 1.1.1. Run ``mut-1.1.1`` lists survivors
0, 5, 12, 93, 95 and 107 and catches 109 on the new bench.

Each survivor was planted by hand in a copy of the sources, never in
``rtl/``, and the twelve runs were made with ``scripts/run_bench.sh`` three
ways: with assertions off (Verilator ``--no-assert``, as sign-off's mutant
runs read the RTL without them) from zeros, the same from all ones
(``+verilator+rand+reset+1``, as sign-off's mutant runs start), and with
assertions on. The unchanged copy passes all three.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Fault as planted
     - Result
   * - 109 (control), ``anthem_lms`` line 342
     - bit 1 of ``set_limit[3]`` loads ``cfg_err_limit`` on every div4 edge
       but that of block number 3's start, so a limit written after that
       start reaches the block's ``fail``
     - caught by the new case in ``test=fail_flag``: 1 differing cycle, the
       ``fail`` bit of block 4's record (cycle 3,770), in all three ways;
       the other eleven runs pass. Release 1.1's ``fail_flag`` vectors pass
       on it
   * - 0, ``anthem_vit_acs`` line 27
     - decoder B, state 2: bit 14 of ``cand_0`` inverted in the compare
       ``cand_3 < cand_0`` (``cross_pick[2]``), through a parameter set on
       ``u_vit_b`` only
     - twelve of twelve pass, all three ways. The same inversion in
       ``cand_1 < cand_0`` of the same state fails twelve of twelve, so the
       planted fault reaches that unit
   * - 5, ``anthem_out`` line 248
     - ``lms_num`` resets to 2
     - twelve of twelve pass, all three ways and from random starts
       (``+verilator+rand+reset+2``, seeds 2 and 3)
   * - 12, ``anthem_pf`` line 145
     - ``sent_a`` cleared in every cycle: decoder A gets an abort token only
       when the abort meets the pop of one of its pairs
     - twelve of twelve and the 21 abort sweep runs pass with assertions
       off, from zeros and from all ones. With assertions on, the stream
       contract of ``anthem_vit_buffer`` fires in ``test=config_inflight``,
       ``test=framing`` and 16 of the 21 sweep runs
   * - 95 (control), ``anthem_pf`` line 254
     - ``capture.abort_b`` (bit 25) held at 0: decoder B gets no abort token
     - as survivor 12; with assertions on the stream contract fires in
       ``test=framing`` and 10 of the 21 sweep runs
   * - 93 (control), ``anthem_lms_grad`` line 132
     - the gradient shift counts down in a gradient step too
     - twelve of twelve pass, all three ways
   * - 107 (control), ``anthem_lms_stats`` line 182
     - ``st_err_count`` loads ``err_next`` in every div4 cycle
     - twelve of twelve pass, all three ways

Why no case at the ports catches the six:

Survivor 0
   The unit selects ``cross_pick[2]`` only when ``cand_3 < cand_2`` and
   ``cand_0 <= cand_1``, that is when both outer candidates win their pairs.
   ``tests/acs_cross_pick.py`` shows that this never happens in state 2. At
   step 0 it searches every ``p`` and ``y``: only the eight states whose
   older symbol ``d1`` is an outer level select it, at ``p`` from -3 to 3.
   For a later step it uses a bound. Let P and Q be the best paths into the
   state with ``d2`` = +3 and -3, and e = P - Q. Splitting e into delta and
   e - delta (delta between 0 and e at each step, and 2 at ``d2``) gives two
   paths C = P - delta and D = Q + delta with ``d2`` = +1 and -1, and with
   exact metrics J(C) + J(D) - J(P) - J(Q) = -2 (H delta) . (H (e - delta)) /
   512 for every ``y``, where H is the target (128, 128 + p, p). For every e
   and every ``p`` some delta keeps the dot product at 51.2 or more at
   step 1, 156.0 at step 2 and 112.0 from step 3 on, so the sum falls by at
   least 102.4, 312.0 and 224.0. The floors in ``E`` and ``(y r) >>> 5``
   move each branch metric by less than 1, and only the rows that delta
   touches differ: four paths on 2, 3 and 4 rows allow less than 8, 12
   and 16. Then J(C) + J(D) < J(P) +
   J(Q), which the two wins exclude. The compare therefore never reaches
   ``next_metric`` or the survivor word, at any ``p`` and any samples. A
   case with a wider path-metric spread does not help: the fault moves
   ``cand_0`` by 16,384, so the compare decides otherwise only where
   ``cand_3`` and ``cand_0`` lie within 16,384 of each other (bit 14 of
   ``cand_0`` then sets the direction), and that is common. In the script's
   mirror of the unit on 17 bits, the faulty compare decides otherwise in
   554,694 of 1,126,400 steps of state 2 (4,400 random sub-blocks at 11
   values of ``p``) and in 17,723 of 36,096 steps of sub-block B of the
   twelve runs' 141 blocks; it is selected in none, and no survivor or
   final metric changes. The script's tests check that the step-0 search
   finds the outer states, that the bound fails when delta may not move
   before ``d2``, and that the same fault in ``cand_1 < cand_0`` changes
   survivors.

Survivor 5
   ``lms_num`` differs only in reset and in the first cycle after it, when
   ``lms_valid`` is 0. ``anthem_lms_front`` delays it beside
   ``lms_valid`` through ``stage_num`` and ``stage_valid`` (the latter
   reset), and ``quad_num`` takes it only with ``aligned_valid``, so the
   value 2 always travels with a valid bit of 0.

Survivors 12 and 95
   Without its token a decoder keeps reading its buffer. If the restart's
   first pair comes within 256 half-rate cycles of the aborted one, it
   restarts the buffer; the few aborted steps still in flight write
   survivor words that the restart writes again, and its step 0 zeroes the
   path metrics. If it comes later, the aborted pass runs to step 255 on
   stale samples,
   toggles the survivor bank and traces back into the reversal bank of its
   block number. The restart takes the same number and rewrites that bank
   before ``u_out`` reads it, and ``u_out``'s reads of the block two
   earlier end first (by the bench figures in the comment of
   ``anthem_vit_traceback``: chunk loads from 1,150 to 1,358 cycles after
   ``w_sob`` for decoder A and 1,374 to 1,582 for B, traceback shifts from
   583 and 839 cycles after a ``w_sob`` at least 1,024 cycles later). ``python3 tests/gen_abort_sweep.py`` writes the sweep (21 runs,
   104 aborted attempts: at samples 2, 3, 100, 254 to 258, 300, 400 and
   509 to 511, each by an early ``w_sob`` and by a gap with the restart 1,
   2, 3, 130, 260, 520 or 900 cycles later) into ``tests/cases/abort_sweep/``;
   the bench runs each with ``+test=abort_sweep/abort_sweep_NN``. The
   locked RTL passes all 21 with assertions on. A copy with display
   statements counted the forward passes that finish: over the sweep,
   decoder A finishes 158 with survivor 12 planted against 125 without, and
   decoder B 154 with survivor 95 against 125; the 33 and 29 aborted passes
   that run to the end leave the east outputs unchanged.

Survivor 93
   It acts only on a gradient step that comes while ``shift_left`` is not
   0. The next block's first gradient step follows a block's last quad by
   a fixed count, since ``w_sob`` comes at least 512 cycles after the
   previous one and the release latency is fixed at every divider phase.
   In the copy with display statements, the 124 first gradient steps that
   follow a finished block in the twelve runs come 19 or 20 div4 cycles
   after that block's last quad, at every ``mu_ffe``. After a shift of 15
   (``mu_ffe = 15`` in ``test=fail_flag``, blocks back to back) they come 4
   to 6 div4 cycles after the shift ends.
   ``shift_done_in_time`` checks the condition in every run.

Survivor 107
   The record of block k loads ``st_err_count`` before block k's first
   decision reaches ``u_lms`` and after block k-1's last quad, and between
   the two no quad changes ``err_next``. In the copy with display
   statements, the 138 record loads of the twelve runs come at least 49
   core cycles after the previous block's counters are published, and
   ``err_next`` equals ``st_err_count`` at every one.

The planted copies, the display statements and the abort sweep's files are
not part of the repository; ``tests/acs_cross_pick.py``, its tests and
``tests/gen_abort_sweep.py`` are.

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
