ANTHEM-MLSE release 1.2
=======================

Release 1.2 is commit ``60ca7ac`` on ``main`` (design, patches, scripts and stage), with the hand-off script fix of ``6f1b954``; the repository holds no tag.
It is release 1.1's signed-off design with one functional ECO, ECO 1, made
as a script on the routed database:

- E1. The update computed from block k (``U_j`` and ``V_p``) is computed and
  never applied when block k's ``fail`` is 1. Every other rule of the
  specification's Update rule stands.
- E2. Bits 4:0 of block k's status record carry ``fail_run``: the number of
  consecutive blocks, ending with block k-1, whose ``fail`` is 1, saturating
  at 31. It is 0 when block k-1's ``fail`` is 0 or bit 5 is 0. Reset clears
  it.

Ports, latency (1,088 core cycles), throughput (one sample per core cycle)
and every other record field are as in release 1.1. The frozen design's RTL
(``rtl/``, as at ``98f5e96``), flow scripts and constraints are unchanged,
so ``make`` rebuilds release 1.1's database; every change of the ECO is a
patch in ``eco/`` that ``make eco_copy`` applies to a copy in
``build/eco1/src``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``eco/01-rtl.patch``
     - ``anthem_lms_stats`` gives the block's last quad and its ``fail``;
       ``anthem_lms`` clears ``live[quad_num]`` on that edge (E1);
       ``anthem_out``'s record rotates by two bits a word and loads
       ``fail_run`` into bits 4:0 (E2)
   * - ``eco/02-model.patch``
     - the reference model's E1 and E2, and model tests
   * - ``eco/03-tests.patch``
     - bench cycle limit, the ``fail_flag`` run's E1 and E2 cases
       (adaptation on a failing block, 34 failing blocks in a row, a reset
       inside a run), the generator, and the vectors it writes again
   * - ``eco/04-docs.patch``
     - the specification (Adaptation, East output) and the interface

The plan, with its cells, nets, clock leaf, scan place, ``[frozen]`` keep
list and goals, is in the microarchitecture (ECO 1 (release 1.2)). Its
review, made from the requirements, the patched specification and the plan
only, found 15 faults (design review, ECO 1); the state of each is given
there. Run ``release-1.2`` closed ECO-2, ECO-4 to ECO-11, ECO-14 and ECO-15;
the open ones are listed under Open below.

The run
-------

Every figure of this release comes from run ``release-1.2``
(``runs/release-1.2.rst``): ``make signoff`` on a clean clone of ``main``
at ``60ca7ac``, which builds the frozen design to its sign-off, then the
ECO stage (``make eco_signoff``, run ``eco1``, ``runs/eco1.rst``) to the
ECO's sign-off, then ``make -j2 handoff`` from the ECO's database in the
same checkout brought to ``6f1b954``: the first hand-off at ``60ca7ac``
stopped in ``flow/handoff/signoff_source.py``, which found two files named
``6_final.odb`` in the ECO's sign-off report (the ``[frozen]`` start and
the ECO's own). ``6f1b954`` changes that script and its tests only; no
stage of ``make signoff`` uses it.

.. list-table:: Verdicts
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/anthem_mlse.toml -j 15 --record`` (the frozen
       design, step of ``make signoff``)
     - SIGNOFF PASS anthem_mlse, 28 checks pass (``lock`` 2 of 2 among
       them); not applicable: frozen, antenna, rebuilt, levels, faults,
       record. Final DEF sha256 ``2b6d0b53...``, equal to release 1.1's;
       ``runs/signoff.csv``'s ``anthem_mlse`` rows unchanged.
   * - ``signoff run signoff/anthem_mlse_eco1.toml -j 15 --record`` (``make
       eco_signoff``)
     - SIGNOFF PASS anthem_mlse_eco1, 29 checks pass (``frozen`` 7 of 7,
       ``equiv``, ``rtl``, ``gatesim``, ``drc``, ``lvs``, ``slack``,
       ``goals`` among them); not applicable: antenna, rebuilt, levels,
       faults, record. Its 14 figures are the new ``anthem_mlse_eco1``
       rows of ``runs/signoff.csv``
       (``runs/reports/release12_eco1_signoff.txt``).
   * - ``make signoff`` as a whole
     - exits 1 on the project's cell-count measure (74,391 placed
       instances against 50,000; ``signoff/pending``, ``cell_count``),
       after both sign-off runs, as in releases 1.1 and 1.1.1

Function
--------

- ``make eco_function`` (sign-off's lock, design, bench, coverage and
  mutants on the patched copy): bench 12 of 12 runs, lines 98.8% (1,374 of
  1,391), branches 98.4% (497 of 505), mutants 27 of 30 and 17 of 20 in
  control logic. Six hand-made mutations of the new logic (saturation, E1
  clear off, clear on every quad, wrong slot, shift for rotate, fail_run
  without fail) were each caught by the bench; these were run in a work
  tree, not by a make target.
- ``make eco_frozen_rtl``: the patched bench and vectors on the frozen RTL
  fail where E1 and E2 change the outputs, and only there: ``fail_flag``
  1,368 cycles (E1 alone 1,290, E2 alone 78), ``lms_converge`` 255 (253, 2),
  ``noiseless`` 2 (E2); the other nine runs pass. It reports FAIL when the
  patched RTL stands in for the frozen one, and when E1's case is taken out.
- ``make eco_frozen_bench``: the frozen bench passes on the frozen RTL.
- The ``reset`` and ``saturation`` runs now write ``err_limit`` 511 (and
  ``saturation`` ``occ_min`` 0) so that their blocks do not fail and their
  updates still apply under E1; their expected outputs differ from release
  1.1's only in the ``fail`` bit.

Layout
------

Run ``eco1`` (``runs/eco1.rst``) edited release 1.1's routed database:

- 70 cells added (65 gates, 5 ``SDFHx1`` flops ``u_out/record[4:0]``), 17
  gates removed, 0 start cells moved or resized, 164 nets counted as
  rerouted; goals 85, 17, 0, 0 and 250 (microarchitecture, ECO 1, Goals).
  No hold or slew buffer was needed.
- The die (230.04 x 116.10 um), pins, pin order and clock trees are
  release 1.1's (sign-off ``frozen``: ports, pins, pin_order, outline,
  placement and clock_tree pass with the 17 removed gates and the 5 new
  sinks listed).
- Worst slack after the ECO: func setup +123.1 ps at SS, hold +5.0 ps at FF
  (sign-off); before, +123.1 and +5.0.
- The five new flops are sinks of ``clock_clk_core_gate1_leaf_2``. Skew
  at SS is 43.2, 46.9 and 50.1 ps in ``clk_core``, ``clk_div2`` and
  ``clk_div4`` (before 43.2, 46.9 and 49.6; ``make eco_clock_report``).
  The flops form one run in scan chain 0, which now holds 1,171 flops and
  returns the pattern inverted; the scan flush passes through all eight
  chains (1,979 cycles, 0 errors).
- Against the patched netlist and RTL (sign-off): ``equiv`` proves 11,197 of
  11,197 registers; ``rtl`` proves 11,486 of 11,565, with 0 differences in
  64 random runs; ``gatesim`` passes 24 of 24 runs.
- Power 42.07 mW at TT on the workload; static IR drop 0.54% (VSS).

CI
--

The figures of this section come from runs of the CI targets, not from
run ``release-1.2``. ECO 1 adds four steps to ``make ci`` after sign-off's
function checks, on
the patched copy in ``build/eco1/src`` (``eco/eco.mk``): ``make
eco_function`` (sign-off's function checks of
``signoff/anthem_mlse_eco1.toml``, 320 s), ``make eco_test`` (the copy's
model and script tests, 28 s), ``make eco_frozen_rtl`` (the copy's bench and
vectors on the frozen RTL, 27 s) and ``make eco_frozen_bench`` (the frozen
bench on the frozen RTL, 9 s). These times are of each target run alone on
6 cores. A rehearsal of ``.ci/run`` on a clean clone of ``2c7db99`` with an
empty HOME (``env -i``) passed in 1,128 s: function 175 s, eco_function
298, eco_test 29, eco_frozen_rtl 24, eco_frozen_bench 8, test 16, reset_x
3, reset_x_bad 2, place 428, early 67, check_floorplan 2, scan_flush 75.

Hand-off
--------

``make -j2 handoff`` in run ``release-1.2``'s checkout (at ``6f1b954``),
from ECO 1's final database and its sign-off run, 209 s: GDS, abstract
LEF, Liberty of the functional mode at SS and FF, netlist with and without
supplies, SPEF, and stand-alone SDC of both modes at SS and FF. Every check
passes: pins 8 of 8, the four SDC files, the parasitics at SS and FF, and
both models (41 port slacks within +6.8 ps at SS and -2.0 ps at FF of flat
timing, tolerance 10 ps). The LEF's sha256 (``a2afbb0c...``) equals release
1.1.1's, so its pins and pin order are release 1.1's. The sha256 of the
ECO's final database, GDS, DEF, netlist, SPEF and synthesized netlist are
the same before and after the hand-off (``runs/reports/release12_hashes.txt``).
``runs/reports/release12_handoff.txt`` holds the check lines.

Open
----

- The clock leaf of the new flops holds 24 sinks in a 15.2 x 11.1 um box
  (run ``eco1``), a half perimeter of 26.3 um against the 20 um of the
  specification's Clock trees; the plan meant to keep it within (design
  review, ECO-3). Its arrival spread is 3.1 ps and the skew limit holds.
- The four-state reset bench does not judge ``fail_run`` on ``e_dec``
  (ECO-12), the clear edge of E1 is not measured at each divider phase
  (ECO-13), and three review cases are model tests rather than bench cases
  (ECO-1).
- No layout picture of the ECO's database was made in this release.
- The instance count stays the listed miss of releases 1.1 and 1.1.1
  (``signoff/pending``, ``cell_count``).
