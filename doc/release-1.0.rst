ANTHEM-MLSE release 1.0
=======================

Release 1.0 is tag ``v1.0`` on ``main``. It holds the RTL, the testbench and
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
