ANTHEM-MLSE release 1.0
=======================

Release 1.0 is commit ``08ec34c`` on ``main``; the repository holds no tag.
It holds the RTL, the testbench and
model, the constraints of both modes, the flow that builds the block from
synthesis to GDS, and the scripts that build and check the hand-off views.
The views themselves are built, not committed: ``make signoff`` and then
``make handoff`` on a clean checkout make them again.

The run
-------

Every figure of this release comes from run ``release-1.0``
(``runs/release-1.0.rst``): ``make signoff`` on a clean clone of ``main``,
whose flow stages ran at ``06fdf4e`` and whose reports and recorded sign-off
run ran at ``1dfe1bf`` in the same checkout, then ``make -j2 handoff`` and
``signoff run signoff/anthem_mlse.toml --release`` on its database. Commits
after ``1dfe1bf`` change records and documents only.

.. list-table:: Verdicts
   :header-rows: 1

   * - Run
     - Verdict
     - Record
   * - ``signoff run signoff/anthem_mlse.toml -j 15 --record`` (last step
       of ``make signoff``)
     - SIGNOFF PASS, 28 checks
     - ``runs/reports/release1_signoff_recorded.txt``
   * - ``signoff run signoff/anthem_mlse.toml --release`` (1,651 s on 10
       cores)
     - SIGNOFF PASS, 29 checks, the record among them
     - ``runs/reports/release1_signoff_release.txt``
   * - ``make -j2 handoff``
     - every check passes: pins (8 of 8), SDC of both modes at SS and FF,
       parasitics at SS and FF, models at SS and FF
     - ``runs/reports/release1_handoff_checks.txt``
   * - ``make signoff``
     - ends with an error after its sign-off run: the project's cell-count
       measure fails (113,427 placed instances against 50,000)
     - ``runs/release-1.0.rst``

What the release contains
-------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, one module a file
     - ``rtl/``
   * - Testbench, SRAM model, scan flush bench
     - ``tb/``, ``tests/scan/``
   * - Bit-true model and its tests
     - ``model/``
   * - Constraints: ``func`` and ``shift`` modes, the flow's SDC
     - ``constraints/``
   * - Flow: ORFS configuration, synthesis, floorplan, scan, clock trees,
       hold and slew ECOs, hooks
     - ``flow/``, ``Makefile``
   * - Hand-off view scripts and checks
     - ``flow/handoff/``, ``flow/handoff.mk``
   * - Specification, interface, microarchitecture, verification plan,
       design review, integration notes
     - ``doc/``
   * - Sign-off configuration, locked limits, pending list
     - ``signoff/``
   * - Run records and report excerpts
     - ``runs/``

The hand-off views that ``make handoff`` builds into ``build/handoff``, with
the command of each, are listed in the integration notes (Hand-off files).

Figures of run ``release-1.0``
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Sign-off
     - SIGNOFF PASS, 28 checks, both modes at SS, TT and FF
     - recorded sign-off run (``runs/reports/release1_signoff_recorded.txt``)
   * - Setup, worst
     - func +84.2 ps at SS (TT +183.6, FF +239.2); shift +4560.8 ps at SS
     - sign-off ``slack``
   * - Hold, worst
     - func and shift +22.7 ps at SS, +11.8 ps at TT, +5.6 ps at FF
     - sign-off ``slack``
   * - Clock insertion at SS, mean / max
     - ``clk_core`` 302.5 / 328.0 ps, ``clk_div2`` 346.3 / 389.1 ps,
       ``clk_div4`` 333.8 / 351.3 ps (limits 350 and 420 ps)
     - ``flow/clock_report.tcl`` on the extracted final database
   * - Skew at SS
     - 41.8, 75.8 and 46.9 ps within the three clocks; -51.0 to +70.4 ps at
       crossing pairs (limit 80 ps)
     - same
   * - Latency
     - 1,088 core cycles from a block's last sample to its last decision, in
       every block, on the RTL and on the synthesized and final netlists
     - sign-off ``bench`` and ``gatesim``
   * - Power, IR drop
     - 47.09 mW on the workload at TT; 0.58% (4.06 mV) static drop
     - sign-off ``power``, ``ir``
   * - Outline
     - 259.2 x 130.7 um, 33,872 um2 (goal at most 34,000 um2)
     - sign-off ``goals``
   * - Instances
     - 118,995 (118,987 standard cells, 8 SRAMs); 116,623 synthesized
     - ``scripts/count_by_unit.py``
   * - Hand-off views
     - built by ``make -j2 handoff`` (about 11 min); every check passes;
       model port slacks within +5.7 ps (SS) and -2.5 ps (FF) of the flat
       sign-off timing
     - ``runs/reports/release1_handoff_checks.txt``,
       ``runs/reports/release1_handoff_manifest.txt``

Open misses
-----------

- Instances: 118,995 against the plan of about 50,000 (the requirements'
  opening). The two decoders and ``u_lms`` set the size at the smallest
  accepted tap count; the design is neither padded nor cut to meet the plan.
  Listed in ``signoff/pending`` (``cell_count``) and in the README. The
  project's cell-count measure fails on it, so ``make signoff`` ends with an
  error after its sign-off run, which passes.
- Reproducibility: the first ``make signoff`` of the release checkout, at
  ``06fdf4e``, built every flow stage and stopped at that measure; the
  recipe and a fault in the clock report targets were fixed, and the
  second ``make signoff``, at ``1dfe1bf``, found the stages up to date and
  ran the rest. No flow input differs between the two commits
  (``runs/release-1.0.rst``).
- The hand-off checks' failure on bad inputs was shown on the views of run
  ``full-pass`` (``runs/reports/handoff_full_pass_bad_inputs.txt``) and was
  not repeated on the release views.
- The SRAM timing views are typical only; sign-off estimates paths that
  touch them at every corner (a note of its ``corners`` check).

Release 1.0.1
-------------

Release 1.0.1 is release 1.0's database with the checks and corrections
below; it has no new layout, and its figures keep run ``release-1.0``'s
name. Release 1.0 was rebuilt from its commit ``08ec34c`` on a clean clone
for it (``runs/release-1.0.1.rst``); the rebuild's sign-off figures and
clock reports equal release 1.0's.

.. list-table::
   :header-rows: 1

   * - Item
     - What 1.0.1 adds
     - Record
   * - Four-state reset simulation
     - ``tb/anthem_reset_x_tb.sv`` and ``scripts/reset_x_sim.sh`` in Icarus 13,
       from an all-X start. RTL: passes in ``make ci`` (13 s), and a copy of
       the RTL whose ``e_stat`` lost its reset fails (``make reset_x_bad``).
       Final netlist with the specification's power-up sequence (``rst_n``
       high on the first edge, then low): func and shift pass (862 s;
       ``make reset_x_final`` in ``make signoff``). With ``rst_n`` low from
       power-up the final netlist keeps ``e_valid``, ``e_sob`` and ``e_stat``
       unknown from cycle 34: the divider clears only after a high sample
       (design review DR-12); listed miss ``reset_x_power_up``
     - ``runs/reset-x.rst``, ``runs/reports/reset_x_final_release1.txt``
   * - Specification, Reset
     - the reset length (one cycle), the power-up sequence, and the first
       defined ``scan_out`` sample of a shift (the chain's length)
     - ANTHEM-MLSE specification, Reset
   * - Coverage in CI
     - ``make ci`` runs sign-off's ``coverage`` with lock, design, bench and
       mutants; CI took 34 min in a rehearsal, synthesis to placement 22
       (CI rehearsal of release 1.0.1 below)
     - this file
   * - Clock-gate enables
     - the specification says why launch-to-gate pairs stand outside the 80
       ps crossing limit and gives their clock-gating slack: at least
       +271.9 ps setup and +83.3 ps hold at SS and FF for the three crossing
       pairs (``flow/clock_gating_report.tcl``, ``make
       clock_gating_report_final``)
     - ANTHEM-MLSE specification, Clock-gate enables;
       ``runs/reports/release1_clock_gating_ss.txt``, ``_ff.txt``
   * - SLVT share of the final database
     - 8.0% (9,530 of 118,987 cells; 6.6% placed); ``make
       measure_slvt_final``
     - ``runs/reports/release1_slvt_final.txt``
   * - Tool check
     - ``make ci`` and ``make signoff`` run ``scripts/check_tools.sh`` first;
       ``make signoff`` runs the tests and the RTL four-state run before the
       flow
     - ``tests/test_check_tools.py``
   * - Release name
     - release 1.0 is named by its commit, ``08ec34c``
     - this file, README

CI rehearsal of release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rehearsal of ``.ci/run`` on a clean clone of commit ``89d9a6d`` with an
empty HOME passed in 34 min, with a flow and other jobs beside it on the
machine of release 1.0. Synthesis, floorplan and placement of the
118,000-cell block took 22 minutes of the 34 and set the time; the
requirements aim at 20 minutes.

.. list-table::
   :header-rows: 1

   * - CI step
     - Time (s)
   * - sign-off function checks (lock, design, bench, mutants, coverage)
     - 226
   * - model and script tests (``make test``)
     - 21
   * - four-state reset simulation, RTL (``make reset_x_rtl``)
     - 6
   * - its bad-input case (``make reset_x_bad``)
     - 7
   * - synthesis, floorplan and global placement (``make place``)
     - 1,346
   * - ``signoff run --early`` on the placed database
     - 192
   * - floorplan check
     - 9
   * - scan flush on the placed netlist
     - 225

Rebuilding release 1.0
----------------------

Release 1.0 stays buildable from its commit: ``git checkout 08ec34c``, link
``build/`` to an empty folder, then ``make signoff``. It takes about 2 h 30
min to the final database and 41 min more on the earlier 15-core machine,
idle. Its last rebuild ran on that machine (run ``release-1.0.1``). It was
not rebuilt on the present machine, whose sign-off tool ran the ``rtl``
check that failed on the first complete run of ``1736cab`` (run
``release-1.1-1736cab``).
