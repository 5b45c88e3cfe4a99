ANTHEM-MLSE specification
=========================

ANTHEM-MLSE is the FFE, post-filter and MLSE equalizer engine of a 100G PAM4
direct-detect DSP. It takes one 6-bit sample per core cycle in blocks of 512
samples and returns 448 two-bit PAM4 decisions per block, in stream order,
followed by a status record. The DSP places 64 copies of the engine, 32 per
26.5625 GBd carrier, on interleaved overlapping blocks. The receiver follows
the partial-response approach of *Advanced Modulation Formats and MLSE DSP for
100G Optical Fibers* (MLSE section): a feed-forward equalizer shapes the
channel to a 1+D response, an adaptive post-filter whitens the noise, and a
16-state Viterbi decoder resolves the resulting three-tap response.

The level is ``anthem_mlse``. It is implemented flat in ASAP7 and holds eight
``fakeram7_256x32`` SRAMs. The port list and the port timing are in the
interface specification. This document gives the function bit for bit, the
clocking, the reset and the schedule. The Python reference model
(``model/anthem_model.py``) implements exactly this text, and the testbench
compares every output cycle with it.

Parameters and constants
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``FFE_TAPS``
     - 23 (odd, 23 to 39)
     - FFE length N. ``C = (N-1)/2`` is the centre tap. The first synthesis
       at N = 31 gave 134,661 cells, far above the 50,000 planned, so N is
       the smallest value of the accepted range.
   * - ``LAT_FIRST``
     - 1152 core cycles
     - From the cycle that carries ``w_sob`` on the west port to the cycle
       that carries ``e_sob`` on the east port.
   * - Latency
     - 1088 core cycles
     - From a block's last sample (cycle 511) to its last decision (cycle
       ``LAT_FIRST + 447``). The requirements bound it at 1,200.
   * - ``D``
     - 4 blocks
     - An adaptation update measured on block k is used from block k+4.
   * - ``PORT_READY``
     - 24 core cycles
     - With r the first cycle in which ``rst_n`` is high after being low, the
       west port ignores every word before cycle r + 24.

Clocks
------

``clk_core`` (941.176 ps) is the master. ``u_clk`` selects the source (``tck``
when ``test_mode`` is 1) and drives three roots through three identical
integrated clock gates (ICG). The core gate is always enabled from a register.
A two-bit divider counter ``div_phase`` in the core domain enables the
``clk_div2`` gate in core cycles with ``div_phase[0] = 1`` and the ``clk_div4``
gate in core cycles with ``div_phase = 3``. The gated clock therefore rises on
the core edge that starts a cycle with ``div_phase[0] = 0`` (``clk_div2``) or
``div_phase = 0`` (``clk_div4``), and is high for one core half period. Every
``clk_div4`` rising edge is a ``clk_div2`` rising edge, and every ``clk_div2``
rising edge is a ``clk_core`` rising edge. The counter register is off the
clock path, so the three roots have the same insertion delay.

Clock trees
~~~~~~~~~~~

The clock enters at ``clk_core`` on the west edge. Its port buffer drives the
source select (an AO22x2), and the select drives a trunk of two BUFx24 to the
three root gates, which stand side by side at the die centre. The source
registers of ``u_clk`` hang on the trunk's end through a delay chain that
brings them near the core tree's mean arrival, since ``rst_n`` reaches them
from a port.

Below each root gate ``flow/clock_trees.tcl`` builds one tree of four
stages: root buffers beside the gate, taps, branches and leaves. Groups are
formed by bisection of the placed loads, with a bound on count and span at
each stage, and each buffer stands at its group's centroid; the root buffers
stand at the centre and drive the long wires to the taps. Every register is
therefore four buffers below its root gate. A unit clock gate takes the place
of the stage buffer at the level that its register group needs. A gate with
at most 24 registers within 20 um drives them as a leaf; a larger one drives
leaves or branches of its own and moves to their centre. A gate that drives
branches stands beside the root gate with a BUFx24 driver, in the place of a
root buffer and a tap. Each SRAM has a leaf buffer at its clock pin. Leaves
whose sinks arrive more than 50 ps before the latest leaf of their tree get
delay buffers in front. Clock cells are SLVT, which makes each stage about a
fifth faster than LVT for about 1,200 cells.

The budget below is the late arrival at SS from the ``clk_core`` port, with
the 5% derate. The placement estimate uses the M5 resistance for clock wires.
In run ``full-pass`` the core tree's mean read 547 ps at the tree and 504 ps
on the extracted final database.

.. list-table:: Clock tree stages, budget and run ``closure-1`` at SS
   :header-rows: 1

   * - Stage
     - Cell, fanout
     - Budget (ps)
     - Arrival after the stage, budget (ps)
     - Run ``closure-1`` at the tree (ps)
   * - Port buffer and source select
     - BUFx2, AO22x2 SLVT
     - 50
     - 50
     - 47
   * - Trunk, 125 um to the centre
     - two BUFx24 SLVT
     - 80
     - 130
     - 125
   * - Root gate
     - ICGx4 SLVT, at most 8 loads beside it
     - 45
     - 175
     - 152
   * - Root buffer, wires to the taps
     - BUFx24 SLVT, at most 6 taps
     - 45
     - 220
     - 196
   * - Tap
     - BUFx24 SLVT, at most 8 branches or gates
     - 35
     - 255
     - 232
   * - Branch, or a unit gate with its leaves
     - BUFx16f SLVT, at most 8 leaves within 60 um
     - 30
     - 285
     - 268
   * - Leaf, or a unit gate with its registers
     - BUFx12 SLVT, at most 24 registers within 20 um
     - 30
     - 315
     - 297
   * - Spread within a tree
     - balance buffers BUFx4 SLVT on early leaves
     - 50
     - 340 at the latest sink
     - 50.2 ps, latest 346.8

The last column follows ``u_ffe/product[2][80]``, a free register of
``clk_core``, on ``4_cts.odb`` of run ``closure-1`` with the placement
estimate (``runs/reports/closure1_cts_clocks_ss.txt``). The latest
``clk_core`` sink (``u_hist/x_hold_addr[1]``) sits behind a unit gate that
drives seven leaves and takes 47 ps where a branch takes 36.

The mean of 315 ps and a spread of 50 ps keep every ``clk_core`` sink under
350 ps on the placement estimate. The divided trees may reach 420 ps; the
skew limit of 80 ps within each clock and at every crossing pair binds them
instead.

All three functional clocks are timed as one synchronous system. A transfer
from a core register into a divided domain is launched by the core edge before
the capturing divided edge, and a transfer back is captured one core period
after the divided edge. No unit relies on a multicycle path.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

A unit clock gate stands above its registers in its tree: it drives leaves or
branches of its own, so its clock pin is one to three stages earlier than the
registers below it. The crossing limit of 80 ps binds pairs of registers. A
pair from a launch register to a clock gate's clock pin is outside it by
construction, and the project's clock report lists such pairs as "clock gate
enables, no limit". In run ``release-1.0`` at SS they are ``clk_core`` to
the ``clk_div2`` gates of ``u_hist`` at -122.0 ps, ``clk_div2`` to the
``clk_core`` gates of ``u_hist`` at -98.6 ps, and ``clk_core`` to the
``clk_div4`` gates of ``u_lms`` at -49.3 to -35.5 ps.

What times such an enable is the gate's own clock-gating check: setup and
hold at ``ENA`` against the rising edge at ``CLK``, where the gate's latch
closes. An early gate clock takes from setup and adds to hold. Both are
timed in every sign-off mode and corner like any register check.
``flow/clock_gating_report.tcl`` gives the worst of each by launch clock and
gate clock on the final database with the flow's extracted parasitics
(``6_final.spef``), one corner a session (run ``release-1.0``, rebuilt from
``08ec34c`` for release 1.0.1, ``runs/release-1.0.1.rst``; 173 gates):

.. list-table:: Worst clock-gating slack, func mode (ps)
   :header-rows: 1

   * - Launch, gate clock
     - Gates
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``clk_core``, ``clk_core``
     - 22
     - 281.9
     - 115.6
     - 543.6
     - 58.3
   * - ``clk_core``, ``clk_div2``
     - 1
     - 271.9
     - 420.0
     - 534.1
     - 238.9
   * - ``clk_core``, ``clk_div4``
     - 4
     - 435.7
     - 171.4
     - 636.9
     - 83.3
   * - ``clk_div2``, ``clk_core``
     - 2
     - 457.6
     - 247.7
     - 649.2
     - 126.4
   * - ``clk_div2``, ``clk_div2``
     - 141
     - 1174.3
     - 149.3
     - 1483.9
     - 69.2
   * - ``clk_div4``, ``clk_div4``
     - 5
     - 3014.4
     - 307.0
     - 3268.3
     - 178.5

The three crossing pairs keep at least 271.9 ps of setup and 83.3 ps of hold
at either corner, so their enables are timed with margin where the register
pairs need the 80 ps limit.

Reset
-----

``rst_n`` is synchronous to ``clk_core`` and active low. No clock domain is
reset alone. Let c be the first cycle in which ``rst_n`` is low and r the
first cycle in which it is high again; the engine samples them on edges c+1
and r+1, and L = r - c. From edge c+1 until the release edge below, the
three internal resets (core, div2, div4) are asserted.

``div_phase`` is cleared on edge c+1 and counts on edges c+2 to c+4. From
edge c+5, the fifth consecutive low sample, it is held at 0 on every low
sample, and it counts again from edge r+1.

- A reset of 1 to 4 cycles behaves as in release 1.0: the divider runs on
  from edge c+1, ``clk_div2`` rises on c+3 and every second edge after it,
  ``clk_div4`` on c+5 and every fourth edge. The release comes on edge c+21
  (r+20, r+19, r+18 and r+17 for L = 1 to 4). A block whose ``w_sob`` is in
  cycle t runs at divider phase (t - c - 1) mod 4.
- A reset of 5 cycles or more holds the divider from edge c+5. The last
  divided edges are ``clk_div2`` on c+3 and c+5 and ``clk_div4`` on c+5; no
  divided edge comes from c+6 to r+1. ``clk_div2`` rises again on r+2 and
  ``clk_div4`` on r+4, so no divided period is shortened. The release comes
  on edge r+20, and a block runs at phase (t - r) mod 4. A reset of exactly
  5 cycles gives the same edges as release 1.0.

The internal resets are released together on the first core edge that is a
``clk_div4`` rising edge at least 16 core cycles after edge r+1. Before it,
``clk_div4`` sees its reset on at least 4 of its own edges, ``clk_div2`` on
9 and the core domain on 20. The west port ignores every word before cycle
r + ``PORT_READY`` (r + 24), which is after the release for every reset
length, and accepts the word of cycle r + 24. A reset that starts before an
earlier one's release or cycle r + 24 replaces it: every figure counts from
its own c and r. A reset of one cycle is enough. A reset clears all blocks
in flight, all configuration (back to the reset values below), the writes
not yet taken at a ``w_sob``, the adaptation state and the status counters.
The east outputs are 0 from cycle c + 4 until the first decision of a new
block; in cycles c to c + 3 they are not specified. This holds with the
divided clocks stopped: the five east port registers (``e_dec``,
``e_valid``, ``e_sob``, ``e_stat``) are clocked by ``clk_core`` and take
the core reset, which is asserted from edge c+1.

Power-up. The divider, its record of the last four ``rst_n`` samples and
the core gate's enable register have no reset. The integration holds
``rst_n`` low from power-up for at least 8 ``clk_core`` cycles: the fifth
consecutive low sample defines the divider whatever it powered up in, and
the long-reset figures above apply. A ``rst_n`` that is high on at least one
edge and then low for at least one cycle defines it too. The four-state run
of ``scripts/reset_x_sim.sh`` with ``rst_n`` low from time 0 passes on the
synthesized netlist of release 1.1's RTL for 8 and for 4 cycles and fails
for 3 (``e_valid``, ``e_sob``, ``e_stat`` unknown from cycle 36); the RTL's
four-state run passes even for 1 cycle, since an unknown condition takes an
``if``'s else branch, so only the netlist run shows the limit. Release 1.0's
divider cleared only on a low sample that followed a high one, and its
netlists kept the three flags unknown with ``rst_n`` low from time 0 (run
``reset-x``; design review DR-12).

Scan shift. In shift mode (``test_mode`` and ``scan_en`` at 1) bit i of
``scan_out`` is defined from shift edge L_i on, where L_i is the length of
chain i, once ``scan_in`` has been driven with defined values from the
first edge. The chain plan of the final database gives each L_i. In run
``release-1.4`` the frozen database of release 1.3, with its 111 spare
flops, has chains of 1,188 flops (chains 0 and 1), 1,735 (chains 2 to 5),
990 and 989 (chains 6 and 7); release 1.1 had 982 to 1,722 flops and
release 1.0 982 to 1,731. The RTL ties ``scan_out`` to 0.

Framing
-------

Samples and packet words arrive on the west port, one word per core cycle with
``w_valid = 1``. A word with ``w_cfg = 1`` is a packet word. A word with
``w_cfg = 0`` is a sample; ``w_sob`` is read only on samples.

A block is 512 samples on consecutive cycles, the first with ``w_sob = 1``.
Sub-block A is samples 0 to 255 and sub-block B is samples 256 to 511. Each
sub-block is decoded alone in 256 steps: steps 0 to 15 are pre-roll, steps 16
to 239 are decided (224 decisions), and steps 240 to 255 are post-roll. Step n
of sub-block A is sample n, and step n of sub-block B is sample 256 + n. The
distributor overlaps A and B by 32 stream samples and starts the next block 32
samples before the end of B (stride 448), so the 448 decisions of a block are
contiguous in the stream.

A block is complete when its sample 511 is accepted. A block that breaks
framing is aborted in every unit on the cycle that shows the fault and yields
no output. Four faults are framing errors:

.. list-table::
   :header-rows: 1

   * - Fault
     - Seen as
     - Action
   * - Gap
     - ``w_valid = 0`` inside a block
     - Abort the block.
   * - Early ``w_sob``
     - a sample with ``w_sob = 1`` inside a block
     - Abort the block; the sample starts a new block.
   * - Packet inside a block
     - a packet word inside a block
     - Abort the block; discard the packet up to the next word with
       ``w_cfg = 0`` or ``w_valid = 0``; that word is taken as usual.
   * - Missing ``w_sob``
     - a sample outside a block with ``w_sob = 0``
     - Drop the sample. A run of such samples counts as one error.

Blocks are numbered by a two-bit block number that advances only when a block
completes. A new block after an abort takes the aborted block's number, its
history ring quarter, its survivor banks and its settings slot. The
adaptation rule "from block k + 4" counts complete blocks only.

Framing errors go into a four-bit saturating count. Each ``w_sob`` takes the
count into the new block and clears it. If that block is aborted, its taken
count plus one for the abort goes back into the running count. The count is
therefore reported in the status record of the first complete block whose
``w_sob`` comes at or after the error, and never in the record of a block that
was already in flight.

Configuration packets
---------------------

A packet is a run of consecutive packet words outside a block. Its first word
is a register address. Each following pair of words (high six bits, then low
six bits) forms a 12-bit value, written to the address and then to the
following addresses (the address wraps at 64). An unpaired last word is
ignored. A write to an address not in the table is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset value
   * - 0 to N-1
     - FFE tap ``c_j``
     - [7:0] signed
     - 64 at j = C and j = C+1, else 0
   * - 40
     - post-filter tap ``p`` (sets the target)
     - [7:0] signed, Q0.7
     - 0
   * - 41
     - ``mu_ffe``, FFE step shift
     - [3:0]
     - 10
   * - 42
     - ``mu_pf``, post-filter step
     - [2:0]
     - 1
   * - 43
     - ``err_threshold``. ``err_count`` counts decision errors only at
       values below 16; 24 counts only samples far outside the levels.
       Write 12: with ``err_limit`` 64, ``fail`` begins at a symbol error
       rate of about 0.07 and takes nearly every block from about 0.1 (run
       ``err-threshold``).
     - [7:0] unsigned
     - 24
   * - 44
     - ``err_limit``
     - [8:0] unsigned
     - 64
   * - 45
     - ``occ_min``
     - [8:0] unsigned
     - 32
   * - 46
     - control: bit 0 ``freeze`` (1 stops adaptation)
     - [0]
     - 0

A write belongs to the next block. At each ``w_sob`` the values written since
the previous ``w_sob`` replace the adaptive state (taps and ``p``) and the
settings, and every unit takes the new values when that block's first sample
reaches it. Each block keeps its own copy of the settings (step sizes,
thresholds, ``p``, freeze) until its status counters are complete.

Every written register, and a change of ``freeze``, is a configuration change.
At a ``w_sob`` that takes a configuration change, every update of a block that
started before it and has not been used yet is dropped.

Datapath
--------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(floor division by a power of two). ``sat_k(v)`` clamps v to the range of a
k-bit signed number.

Samples and levels
   ``x(i)`` is the 6-bit signed sample i of the block. A decision ``d`` in 0 to
   3 stands for the PAM4 level ``a = 2d - 3`` (levels -3, -1, 1, 3) and is sent
   on ``e_dec`` as d.

FFE
   For step n of a sub-block, with ``x_s(k)`` the sample at step k of the same
   sub-block and 0 for k outside 0 to 255::

      acc(n) = sum over j = 0..N-1 of c_j * x_s(n + C - j)
      z(n)   = sat_8((acc(n) + 16) >>> 5)

   Tap ``c_C`` multiplies the sample of step n. All z of a block use that
   block's taps ``c_j = bank_j >>> 8``. The taps equalize the channel to a
   1+D response with a gain of 16 per level unit: for the reset taps and
   ``x = 8a``, ``z(n) = 16 (a(n) + a(n-1))``. Where N > 33, the outermost taps
   of the first and last decided steps see zeros.

Post-filter
   With ``p`` the block's post-filter tap (8-bit signed) and ``z(-1) = 0``::

      y(n) = z(n) + ((p * z(n-1) + 64) >>> 7)

   y is 9-bit signed and never saturates.

Target and branch metrics
   The decoder's target is derived from the block's ``p``:
   ``h = (128, 128 + p, p)`` in units of 1/128. For the hypothesis
   ``i = 16 d0 + 4 d1 + d2`` (symbols at steps n, n-1, n-2)::

      r_i     = 128 a(d0) + (128 + p) a(d1) + p a(d2)      (12-bit signed)
      E_i     = (r_i * r_i) >>> 9                          (13-bit unsigned)
      BM_i(n) = E_i - ((y(n) * r_i) >>> 5)                 (16-bit signed)

   This is the Euclidean distance ``(y - r_i/8)^2`` scaled by 1/8, less the
   term ``y^2/8`` that is common to all hypotheses. The decoder forms
   ``y * r_i`` from the three products ``128 y``, ``(128 + p) y`` and ``p y``.

Add-compare-select
   State ``s = 4 d0 + d1`` holds the symbols of steps n and n-1. Path metrics
   are 18 bits wide and wrap modulo 2^18. ``u < v`` means that
   ``(u - v) mod 2^18 >= 2^17``.

   The RTL holds them on 17 bits, modulo 2^17, with ``u < v`` when
   ``(u - v) mod 2^17 >= 2^16``; every compare decides as on 18 bits. With y
   in [-256, 255] and p in [-128, 127], one step's branch metrics span at
   most 24,480, so the 16 path metrics after a step lie within 2 x 24,480 =
   48,960 (every state is reachable from every state two steps back), and
   the four candidates of one state within 55,770. Both spreads are below
   2^16, where the two modulo orders agree. The bound holds for every step,
   the start with all path metrics 0 and the best-state scan after step
   255. The model keeps 18 bits. All 16 path metrics are 0 before step 0. At
   each step n = 0 to 255, for each state ``s = 4 d0 + d1`` and each candidate
   j = 0 to 3 (``d2 = j``, predecessor state ``4 d1 + j``)::

      cand_j = (PM[4 d1 + j] + BM_(16 d0 + 4 d1 + j)(n)) mod 2^18
      j01    = 1 if cand_1 < cand_0 else 0
      j23    = 3 if cand_3 < cand_2 else 2
      win    = j23 if cand_j23 < cand_j01 else j01
      PM'[s] = cand_win ; survivor(n, s) = win

   The 32-bit survivor word of step n holds ``survivor(n, s)`` in bits
   ``[2s+1:2s]``.

Traceback
   After step 255 the start state is the best path metric: scan s = 0 to 15
   and replace the best only when ``PM[s] < PM[best]``. Then for n = 255 down
   to 0: ``d(n) = s >> 2`` and ``s = 4 (s & 3) + survivor(n, s)``. The
   decisions of steps 16 to 239 are sent.

   The decoder starts from equal path metrics, so the starting state is
   unknown. A 1+D response gives equal samples for every sequence with the
   same ``a(n) + a(n-1)``: a sub-block of constant +1 and one that alternates
   +3 and -1 cannot be told apart, and the decoder may return either. Random
   data breaks the tie within a few steps, since any +3 or -3 fixes the
   state.

Adaptation
----------

The engine adapts the FFE taps and ``p`` from its own decisions. Let ``a(n)``
be the decided level at step n and, for n = 17 to 239 of each sub-block::

   e_z(n) = z(n) - 16 (a(n) + a(n-1))                        (9-bit signed)
   e_y(n) = e_z(n) + ((p * e_z(n-1) + 64) >>> 7)              (for n >= 18)

FFE gradient
   Over the subsampled steps ``n = 16 + C + 4k <= 239 - C`` of both
   sub-blocks (27, 31, ... 227 at N = 23; 102 errors a block), whose window
   lies wholly inside the decided steps::

      G_j = sum of e_z(n) * x_s(n + C - j)
      U_j = sat_12(G_j >>> mu_ffe)

Post-filter gradient (sign-sign)
   Over n = 18 to 239 of both sub-blocks::

      S_p = sum of sgn(e_y(n)) * sgn(e_z(n-1))     (sgn(0) = 0)
      V_p = -mu_pf * sgn(S_p)

Update rule
   The adaptive state is a bank of 16-bit taps (``bank_j``, a written tap
   sets ``bank_j = c_j * 256``) and ``p``. The update of block k (``U``,
   ``V_p``, with block k's step sizes) is applied when block k+3 completes::

      bank_j = sat_16(bank_j - U_j)
      p      = clamp(p + V_p, -128, 127)

   so it is used from block k+4 on. It is not computed when block k was
   frozen, and it is dropped when a configuration change was taken at a
   ``w_sob`` after block k's ``w_sob`` and before block k+3 completes, when
   the update is applied; a change taken later does not undo it (design
   review AR-4). Written values
   taken at block k+4's own ``w_sob`` replace the updated ones.

Status counters
   For each block, with its own ``err_threshold``, ``err_limit`` and
   ``occ_min``:

   * ``err_count``: steps n = 17 to 239 of both sub-blocks with
     ``|e_z(n)| > err_threshold`` (9 bits).
   * ``occ_d``: decisions equal to d among the block's 448 (four 9-bit
     counts).
   * ``fail``: ``err_count > err_limit`` or any ``occ_d < occ_min``.

East output
-----------

Each complete block yields 480 consecutive output cycles. ``e_sob`` comes
``LAT_FIRST`` core cycles after the block's ``w_sob``. The 448 decisions come
first (sub-block A steps 16 to 239, then sub-block B steps 16 to 239), with
``e_valid = 1`` and ``e_sob = 1`` on the first. The 32 words of the status
record follow with ``e_valid = 1`` and ``e_stat = 1``. Outside these cycles
all east outputs are 0. Blocks are at least 512 cycles apart, so their output
windows never overlap.

The record of block k carries the counters of the block completed before it
(block k-1), because block k's own counters are complete only after its slot.
It is 64 bits wide and sent most significant pair first (word w carries bits
``[63-2w : 62-2w]``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:55
     - ``err_count`` of block k-1
   * - 54:19
     - ``occ_0`` to ``occ_3`` of block k-1, 9 bits each, ``occ_0`` highest
   * - 18
     - ``fail`` of block k-1
   * - 17:14
     - framing errors taken at block k's ``w_sob``
   * - 13:6
     - ``p`` used by block k-1
   * - 5
     - 1 when block k-1 exists since the last reset
   * - 4:0
     - 0

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Clock
     - Use
   * - ``u_surv_a0``, ``u_surv_a1``
     - ``clk_div2``
     - survivor ping-pong of decoder A
   * - ``u_surv_b0``, ``u_surv_b1``
     - ``clk_div2``
     - survivor ping-pong of decoder B
   * - ``u_hist_x0``, ``u_hist_x1``
     - ``clk_div2``
     - input-sample ring, 512 words of four samples
   * - ``u_hist_z0``, ``u_hist_z1``
     - ``clk_div2``
     - FFE-output ring, 512 words of four samples

Each forward pass writes step n at address n of one survivor bank, one write
per half-rate cycle. The traceback of the previous sub-block reads the other
bank at one address per half-rate cycle. The bank toggles when a forward pass
finishes for a complete block; an aborted pass leaves it, so the restarted
sub-block writes the same bank. Read data is registered in the cycle after the
read and is never used after ``ce_in`` falls.

The history rings hold four blocks. Word ``128 b + w`` (``b`` the block
number) holds samples 4w to 4w+3 of the block; words 0 to 255 are in ``*_0``
and 256 to 511 in ``*_1``. Writes take the even half-rate slot and reads the
odd one, so reads at decision time never meet a write. Reads follow the
decision order and give ``u_lms`` the x and z values of the decided steps.
Block k's quarter is written again by block k+4, at least 2,048 cycles after
block k's ``w_sob`` and after its last read.

Schedule
--------

Cycle 0 is the cycle that carries ``w_sob``. The schedule below holds for every
divider phase; the steps inside the engine move by up to 3 cycles with the
phase, and ``u_out`` takes up the difference.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Event
   * - 0 to 511
     - samples on the west port
   * - about 20 to 540
     - decoder A forward pass (one step per half-rate cycle)
   * - about 280 to 800
     - decoder B forward pass
   * - about 540 to 1060
     - decoder A traceback
   * - about 800 to 1320
     - decoder B traceback
   * - 1152 to 1599
     - decisions on the east port
   * - 1600 to 1631
     - status record on the east port
   * - about 1650
     - block's update and counters complete

Floorplan
---------

The floorplan generator places the SRAMs: the history pairs on the north edge
of the west half (``u_hist_x*`` west of ``u_hist_z*``), the survivor pair of
decoder A on the north edge and that of decoder B on the south edge of the
east half. The west port and the test pins sit on the west edge, the east
outputs on the east edge at mid-height. Standard cells have no region: the
flow's global placement (timing- and routability-driven, density 0.60) puts
them where their connections pull them.

Run ``placement-guides`` placed run ``full-pass``'s floorplan three times at 4
threads (databases in ``build/h4/``) and timed each at SS with the flow
constraints, ideal clocks and the placement estimate. Without a region the
result matches ``full-pass``'s placement to 0.3 um per unit centroid. There,
``u_out``'s centroid lies 136 um west of the east edge, between ``u_lms`` and
the decoders: its 2,130 cells are mostly the read multiplexers of the four
448-bit reversal banks and the decision stream to ``u_lms``. Its five port
registers lie 7 to 11 um from their ports, with +366 ps of slack. ``u_lms``
holds 4,000 um2 of the 14,400 um2 of cells, about 80% of the south-west
quarter at the placement density; the FFE lies north of it against the
history SRAMs, and the coefficient paths (``tap_next`` to the FFE's
coefficient registers, 46 to 52 um) have +678 ps. The placement follows the
data flow, and no path of these groups is near its limit.

``flow/placement_guides.tcl`` builds the regions below from the die and the
cells' area (density 0.65, a 2.16 um channel at the east edge for the port
buffers). Global placement keeps every other cell out of a region, so each
region moved other units: both cost wire length. The flow sources none.

.. list-table::
   :header-rows: 1

   * - Unit
     - Region
     - Size
     - Result (run ``placement-guides``) and reason
   * - ``u_out``, all cells
     - east edge, centred on the east ports (``ANTHEM_GUIDE_OUT=unit``)
     - 11.0 x 44.3 um, 488 um2 for 315 um2 of cells
     - not used: HPWL 367,355 um against 346,896 (+5.9%), worst setup
       slack +182.5 ps against +196.7; ``u_lms`` spread east to x = 222 um
   * - ``u_out``, port registers
     - east edge at the ports (``ANTHEM_GUIDE_OUT=stage``)
     - 3.2 x 13.0 um, 41 um2 for 5 cells
     - not used: HPWL 403,769 um (+16.4%), worst setup slack +210.0 ps; the
       registers lie 7 to 11 um from their ports without it
   * - ``u_lms``
     - none
     - none
     - 4,000 um2 does not fit north of the FFE, which lies against the north
       edge; coefficient paths keep +678 ps

Spare cells
-----------

Since release 1.3 the base layers hold spare cells for changes made in
metal alone. In run ``release-1.4`` the frozen database holds 1,983 of them
in 48 islands: INVx1 384, NOR2x1 384, NAND2x1 288, AOI21x1 192, OAI21x1
144, XOR2x1 48, XNOR2x1 48, BUFx4f 96, BUFx12f 48, TIELOx1 240, and 111
``SDFHx1`` scan flops (44 on ``clk_core``, 52 on ``clk_div2``, 15 on
``clk_div4``). Their inputs are tied low and their outputs are open; the
flops sit on leaves and scan chains of their own clocks. A spare cell
serves no function until a change connects it.

Why they stay. The DSP places 64 copies of the engine. A change of function
that uses spare cells changes only metal and via layers, so every base
layer of the 64 placements stays as it is; without spare cells a change of
function needs new base layers. Release 1.4's E3 (register 46, bit 1) is
such a change: in run ``release-1.4`` ECO 2 connects 61 spare gates and 5
spare flops, adds, removes, moves and resizes no cell, and leaves every
base layer of ECO 1's GDS unchanged.

What they cost, in run ``release-1.4`` (frozen final database):

- Cells: 2,004 on the spares line of the cell count, the 1,983 spare cells
  and 21 hold buffers on the scan links that start at spare flops, of
  80,779 standard cells. The requirements ask that every cell serve the
  function, and for about 50,000 instances. The spare cells serve none
  until used, and they add to a count that the design's own 78,775 cells
  already miss (``signoff/pending``, ``cell_count``).
- Area: 206.3 um2 by the masters' LEF sizes, 165.9 um2 of gates and ties
  and 40.5 um2 of flops, 0.79% of the 25,965 um2 core; the 21 hold buffers
  are not in this figure. Utilization 54.3% placed and 56.4% final,
  against 53.5% and 55.6% in release 1.1 (run ``release-1.1``).
- Power at TT under the default activity of 0.1, tie outputs at 0 (``make
  spare_report``): 0.2 uW of leakage in the gates and ties and 71.9 uW on
  the spare flops' clock pins, against 84.69 mW for the block under the
  same activity. On the workload at TT the block takes 42.60 mW, against
  42.07 mW in release 1.1.

Whether the requirements accept spare cells is not decided here.
