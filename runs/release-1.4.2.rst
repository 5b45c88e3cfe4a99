Release run 1.4.2: every stage on a clean checkout of commit 7f74965, ECO 3's sign-off at a531b1e
==================================================================================================

Run ``release-1.4.2`` built release 1.4.2 from the committed files of
commit ``7f74965`` alone: the frozen design with its spare cells from
synthesis to its recorded sign-off run, ECO 1's stage on that database to
its sign-off run and reports, ECO 2's metal-only stage on ECO 1's final
database to its sign-off run and reports, ECO 3's sign-off on ECO 2's final
database, and the hand-off from it. ECO 3's sign-off failed there on its
own configuration; commit ``a531b1e`` mends that configuration alone, and
ECO 3's sign-off and the hand-off ran again at ``a531b1e`` on the same
databases (Part 2 below).

- A clean clone of ``main`` at ``7f74965`` in ``/work/rel142_src``,
  ``build/`` a link to an empty folder under ``/var/cache``, on a machine
  whose ``/var/cache`` was empty: nothing of an earlier run was read. The
  run started at 05:59 UTC on 2026-12-24; part 1 ended at 09:20, part 2
  at 09:44.
- ``runs/release-1.4.2/release.sh`` ran the targets of ``make signoff``
  and then ``make -j2 handoff``, with independent targets side by side:
  ``make finish`` beside the tests (``test``, ``eco_test``, ``eco2_test``,
  ``eco3_test``, ``reset_x_rtl``) and ECO 1's and ECO 2's synthesis; after
  the final database the frozen design's reports and sign-off beside ECO
  1's and ECO 2's stages; then ECO 1's and ECO 2's sign-off runs side by
  side, then ECO 3's. Thread counts as pinned in the Makefiles (the flow on
  8, routing and the routed ECO on 12, the ECO stages on 4 with their
  routing on 8), sign-off on 15 for the frozen design and for ECO 3 in part
  2, on 8 for ECO 1, ECO 2 and ECO 3 in part 1 (two ran at once; the
  Makefiles pin 15). Beside it until 07:04 ran a
  rehearsal of ``.ci/run`` on another clone of ``7f74965`` at ``nice 19``
  (load average up to 18 on 15 cores).
- One step of the script needed a package: the first start stopped in its
  first second on ``scripts/check_tools.sh`` (pytest missing from
  ``python3`` on this machine); after ``python3 -m pip install pytest``
  the run started again from an empty ``build/``.
- No file of the checkout changed during part 1 but ``runs/signoff.csv``,
  which ``--record`` writes: the frozen design's and ECO 1's rows came out
  equal to the committed ones; ECO 2's ``synth_cells`` reads 78,796 (ECO
  2's synthesized cells and the 1,917 spare cells left free, in
  ``files.synth`` since release 1.4.1) where run ``release-1.4`` wrote
  76,879; ECO 3's rows are new and equal ECO 2's. The file is committed
  with the records.
- Milestones (UTC): tests done 06:13; final database 07:21 (82 min from
  the start); frozen verdict 07:56; ECO 1's stage 07:55 and ECO 2's 08:15;
  ECO 1's and ECO 2's verdicts 08:35; ECO 3's verdicts 09:16 (``7f74965``, FAIL) and 09:40
  (``a531b1e``, PASS); hand-off 09:44.

Each step's start, end and exit status is in ``runs/release-1.4.2/status.txt``
(written by the scripts); the steps and their times:

.. list-table::
   :header-rows: 1

   * - Step
     - Start, end (UTC)
     - Exit
   * - ``check_tools``, ``test``, ``eco_test``, ``eco2_test``, ``eco3_test``, ``reset_x_rtl``
     - 05:59 to 06:13
     - 0 each
   * - ``eco_synth``, ``eco2_synth``
     - 05:59 to 06:06
     - 0, 0
   * - ``finish`` (synthesis to GDS, three rounds of the routed hold ECO)
     - 05:59 to 07:21
     - 0
   * - ``early``, ``check_floorplan``
     - 07:21 to 07:23
     - 0, 0
   * - ``measure`` (``-k``)
     - 07:23
     - 2: the cell count, a listed miss
   * - ``clock_report_cts``, ``clock_report_final``, ``clock_gating_report_final``, ``scan_flush_final``, ``reset_x_final``, ``spare_report``, ``synth_spares``
     - 07:23 to 07:41
     - 0 each
   * - frozen sign-off (``-j 15 --record``)
     - 07:41 to 07:56
     - 0
   * - ``eco_stage``; ``eco2_stage``
     - 07:21 to 07:55; 07:55 to 08:15
     - 0, 0
   * - ``eco_synth_spares`` and ECO 1's sign-off (``-j 8 --record``)
     - 08:15 to 08:35
     - 0
   * - ``eco2_synth_spares`` and ECO 2's sign-off (``-j 8 --record``)
     - 08:15 to 08:35
     - 0
   * - ``eco_clock_report``, ``eco_scan_flush``, ``eco_reset_x``, ``eco_timing``, ``eco_leaf_report``, ``eco_layout_image``
     - 08:35 to 09:00
     - 0 each
   * - ``eco2_clock_report``, ``eco2_scan_flush``, ``eco2_reset_x``, ``eco2_timing``, ``eco2_layout_image``
     - 08:35 to 08:57
     - 0 each
   * - ``eco3_synth_spares`` (with ``eco3_netlist_same``), ``eco3_taps``
     - 08:57 to 09:01
     - 0, 0
   * - ECO 3's sign-off (``-j 8 --record``) at ``7f74965``
     - 09:01 to 09:16
     - 1: FAIL on ``frozen`` and ``goals``
   * - ``make -j2 handoff`` at ``7f74965``
     - 09:16 to 09:20
     - 0
   * - part 2 at ``a531b1e``: ECO 3's sign-off (``-j 15 --record``)
     - 09:25 to 09:40
     - 0
   * - part 2: ``make -j2 handoff`` into an emptied ``build/handoff``
     - 09:40 to 09:44
     - 0

Frozen design
-------------

**SIGNOFF PASS** anthem_mlse, 28 checks pass; not applicable: frozen,
rebuilt, antenna, levels, faults, record
(``runs/reports/release142_frozen_signoff.txt``).

- Every verdict and every figure that ``--record`` writes equals run
  ``release-1.4.1``'s: setup +122.51 ps at SS, hold +5.048 ps, 42.603 mW,
  79,066 cells in ``files.synth`` (77,083 synthesized and 1,983 spares),
  3.793e5 um of wire, 45,940 timed endpoints. ``equiv`` proves every
  register (156 s); ``rtl`` leaves 109 of 34,852 compare points on random
  cycles; the six surviving mutants are release 1.4.1's.
- The routed hold ECO: in round 1 the FF records listed 55 endpoints under
  5 ps in func mode and 47 in shift mode, none at SS; the repair took 55
  endpoints and added 62 buffers. Round 2 found 1 and added 1 buffer;
  round 3 found none. No net over 300 ps slew
  at SS in any round.
- Measures: 76,376 placed instances against 50,000 (the listed miss,
  ``cell_count``); utilization 54.3% placed; SLVT 6.4% placed, 8.4% of the
  80,779 final standard cells.
- ``make clock_report_cts`` and ``clock_report_final`` end ``Clock report:
  PASS, all sections computed, every verdict ok`` at SS, TT and FF. Final
  at SS: ``clk_core`` latest sink 327.7 ps, skew 51.9 ps; ``clk_div2``
  373.4 ps, 61.7 ps; ``clk_div4`` 345.3 ps, 51.8 ps; crossing pairs
  ``clk_core`` to ``clk_div2`` -2.7 to +58.1 ps, to ``clk_div4`` -23.6 to
  +13.6 ps, ``clk_div2`` to ``clk_core`` -36.4 to +15.0 ps, ``clk_div4`` to
  ``clk_core`` -8.7 to +21.8 ps.
- ``scan_flush_final``: 8 of 8 chains return their pattern, 1,992 cycles,
  0 errors. ``reset_x_final``: func and shift pass after 8 reset cycles
  (0 unknown control outputs). ``spare_report``: 111 spare flops at SS, TT
  and FF; arrivals as run ``release-1.4.1``'s. ``check_floorplan``: every
  register has a spare flop of its clock within 40 um.

ECO 1
-----

**SIGNOFF PASS** anthem_mlse_eco1, 29 checks pass; not applicable:
antenna, rebuilt, levels, faults, record
(``runs/reports/release142_eco1_signoff.txt``).

- ``equiv`` 6 of 6 items (397 s), ``frozen`` 7 of 7, ``goals`` 9 of 9.
  Recorded figures as run ``release-1.4.1``'s: setup +122.48 ps at SS,
  hold +5.062 ps, 42.607 mW, 78,937 cells in ``files.synth``.
- The stage's routed repair: round 1 found 2 endpoints under 5 ps at FF and
  added 2 hold buffers (4 nets routed again); round 2 found none. These
  are run ``release-1.4.1``'s figures.

ECO 2
-----

**SIGNOFF PASS** anthem_mlse_eco2, 29 checks pass; not applicable:
antenna, rebuilt, levels, faults, record
(``runs/reports/release142_eco2_signoff.txt``). This is ECO 2's first
SIGNOFF PASS: run ``release-1.4`` read SIGNOFF OPEN on ``equiv`` alone, and
run ``release-1.4.1`` did not reach it.

- ``equiv``: 11,308 of 11,308 registers' next states proved, with ECO 2's
  synthesis and the spare cells in ``files.synth`` (``make
  eco2_synth_spares``). ``frozen`` 6 of 6 items: 0 changes of base layers,
  ports, pins, pin order, outline and clock tree. ``goals``: 0 cells added,
  removed, moved or resized, 160 nets rerouted (at most 200).
- Setup at SS, TT, FF +123.07, +209.67, +257.86 ps in func mode (+4,615.0
  ps at SS in shift); hold +30.8, +15.7, +5.149 ps in both modes; 42.609 mW
  at TT; IR drop 0.542% (VSS), 0.564% (VDD); 381,470 um of wire; 0 routing
  violations, 0 opens; no pin over the slew (worst 285.5 ps at SS) or
  capacitance limits; ``rtl`` leaves 56 of 34,873 compare points on random
  cycles; coverage 98.8% of lines, 98.4% of branches; mutants 27 of 30 and
  17 of 20.
- The stage (``build/eco2/results``): 5 spare flops and 61 spare gates
  (AOI21 11, INV 12, NAND2 13, NOR2 15, OAI21 10), within 30.56 um of their
  registers; 4 registers rewired; 25 gates tied off; 132 nets touched, 25
  removed, 0 without a driver; the routed measure finds no endpoint under
  5 ps at FF or SS in either mode and no net over 300 ps slew at SS; layers
  M1 to M7 and V1 to V6 changed, every base layer equal
  (``eco/gds_layers.py``).
- Clock report on ECO 2's final database (``make eco2_clock_report``,
  ``runs/reports/release142_eco2_clocks.txt``): PASS at SS, TT and FF. At
  SS: latest sinks 327.7, 373.4, 345.9 ps and skew 52.0, 61.7, 52.2 ps for
  ``clk_core``, ``clk_div2``, ``clk_div4``; crossing pairs -36.4 to +58.1
  ps (FF -23.1 to +33.7 ps).
- ``make eco2_layout_image``: ``final_marked_small.png`` is byte-identical
  to release 1.4's picture (``doc/images/release14_final_small.png``,
  drawn from run ``release-1.4``'s database). ECO 2's final database
  holds 80,834 standard cells, SLVT 8.4% (``scripts/slvt_share.py`` on its
  DEF, run after the run's end).

Design review figures of ECO 2's stage (E2R-9 to E2R-11):

- E2R-9: ``build/eco2/synth/spares.txt`` lists 40 layout nets that gain 68
  pins, about 707.4 um of wire by estimate; ``rst_core_n`` gains 1 pin
  (about 12.2 um, from the root driver ``u_clk/_72_/Y``, 25 loads kept).
  Step 7 timed setup at SS in func mode through all 40: worst +202.81 ps,
  ``rst_core_n`` to ``u_ffe/_17782_/ENA``
  (``6_eco2_3_setup_SS_func.txt``). The tap at the root stays.
- E2R-10: spares left within 40 um of each register that ECO 2 changes or
  adds: at ``u_lms/live[0]`` AOI21 25, BUF12 7, BUF4 18, 17 ``clk_core``,
  1 ``clk_div2`` and 1 ``clk_div4`` flop, INV 49, NAND2 40, NOR2 49, OAI21
  12; at ``live[1]`` to ``live[3]`` AOI21 18, INV 42 to 47, 1 ``clk_div4``
  flop each. The nearest free ``clk_div4`` spare flop lies 31.75 to 34.18
  um from ``live[3:0]``.
- E2R-11: the 25 tied-off gates are listed by master (AND3 4, AND4 2,
  AO21 2, AOI211 2, NAND2 3, OA211 4, OA21 2, OA33 2, OAI21 2, OR3 2); the
  edit set ``dont_touch`` on all 25 and on their 10 tie nets; each of the
  25 cut output nets keeps no pin and is removed; the net check found 0
  nets without a driver.

ECO 3
-----

Part 1, at ``7f74965``:

- ``make eco3_synth_spares`` ran ``eco3_netlist_same`` first: ECO 3's
  23-tap ``1_2_yosys.v`` is byte-identical to ECO 2's (SHA-256
  ``3386fa5350ab884d...``); 1,917 spare cells added to ``files.synth``, the
  66 that ECO 2 uses left out.
- ``make eco3_taps``: design 14 of 14 and bench 5 of 5 items at 39 and at
  33 taps (sign-off's design and bench checks on ``design_t39.json`` and
  ``design_t33.json``; SIGNOFF PARTIAL by ``--only``).
- ECO 3's sign-off: **SIGNOFF FAIL** anthem_mlse_eco3, 27 checks passed;
  ``frozen`` failed with "frozen.start is the final layout itself" and
  ``goals`` with no figure for its five frozen goals
  (``runs/reports/release142_eco3_signoff_7f74965.txt``). The
  configuration named ECO 2's final database both as the layout and as the
  ``[frozen]`` start, which sign-off does not take.

Part 2, at ``a531b1e``:

- ``a531b1e`` gives ECO 3's configuration ECO 2's ``[frozen]`` (start: ECO
  1's final database; base layers, ports, pins, pin order, outline and
  clock tree kept) and ECO 2's goals. It differs from ``7f74965`` in
  ``signoff/anthem_mlse_eco3.toml``, ``doc/microarchitecture.rst`` and
  ``doc/verification.rst`` alone; none of them feeds a stage of part 1.
  ``git pull --ff-only`` in the same checkout brought it;
  ``runs/release-1.4.2/part2.sh`` ran the sign-off and the hand-off.
- **SIGNOFF PASS** anthem_mlse_eco3, 29 checks pass; not applicable:
  antenna, rebuilt, levels, faults, record
  (``runs/reports/release142_eco3_signoff.txt``). ``frozen`` 6 of 6 items,
  0 changes; ``goals`` 9 of 9: 0 cells added, removed, moved or resized,
  160 nets rerouted against ECO 1's final database. ``bench`` 16 of 16,
  ``gatesim`` 24 of 24; ``equiv`` proves 11,308 of 11,308 registers;
  ``rtl`` 11,606 of 11,662 registers proved, 56 of 34,873 compare points on
  random cycles, 0 differences in 64 runs; coverage 1,397 of 1,414 lines
  (98.8%) and 509 of 517 branches (98.5%); mutants 27 of 30 and 17 of 20,
  the six survivors of ECO 2 (numbered 0, 5, 11, 93, 96 and 108 in this
  draw). Every recorded figure equals ECO 2's.

Hand-off
--------

``make -j2 handoff`` at ``a531b1e`` from ECO 2's final database with ECO
3's sign-off run, into an emptied ``build/handoff``
(``runs/reports/release142_handoff.txt``): every check passed.

- LEF equal to the interface record byte for byte (SHA-256
  ``1a38464d...``, 14,574 bytes, 37 pins); ``doc/release-1.4.2.rst``
  states no difference.
- SDC: each of the four files loads stand-alone on the final netlist with
  no warning and gives 11,315 of 11,315 registers a rising clock (func:
  ``clk_core``, ``clk_div2``, ``clk_div4``; shift: ``tck``).
- Liberty models against flat timing: 41 port slacks each, largest
  difference +6.7 ps at SS (``rst_n`` setup) and +1.9 ps at FF, within 10 ps.
- The hand-off of part 1 at ``7f74965`` (from ECO 3's failed run) gave the
  same check lines.

Rehearsal of CI
---------------

``.ci/run`` on a clean clone of ``7f74965`` with ``build/`` linked to an
empty folder, under ``env -i`` (empty HOME), at ``nice 19`` beside this
run: exit 0 in 3,922 s. ``.ci/run`` installed pytest into the system
Python, which lacked it. Step times (s): sign-off's function checks 207;
``eco_function`` 342, ``eco_test`` 231, ``eco_margins`` 8,
``eco_frozen_rtl`` 40, ``eco_frozen_bench`` 11; ``eco2_function`` 444,
``eco2_test`` 263, ``eco2_on_eco1`` 22; ``eco3_function`` 464,
``eco3_taps`` 28, ``eco3_test`` 251, ``eco3_on_eco2`` 119,
``eco3_on_eco2_bad`` 119; ``test`` 161, ``reset_x`` 3, ``reset_x_bad``
3, ``handoff_interface_bad`` 0, ``clock_report_bad`` 21; ``place`` 769,
``early`` 125, ``check_floorplan`` 26, ``check_floorplan_spares_bad`` 26,
``spare_report_bad`` 120, ``scan_flush`` 117.

Not run
-------

- The netlist through a scan shift: ``scan_shift`` is an
  ``[[extra_bench]]`` of ECO 3's configuration, which sign-off runs in its
  coverage and mutants, not in ``gatesim``.
- The tap runs count in neither coverage nor mutants; ``make eco3_taps``
  judges them by sign-off's design and bench checks.
