Run flow-checks: the clock report's verdicts and the hand-off's shift constraints
================================================================================

Small cases on ASAP7 cells, built and read on this machine with OpenROAD
26Q2 and OpenSTA on branch ``flow-checks``. No flow database was read: the
cases stand in for one.

Clock report verdicts
---------------------

``flow/clock_report.tcl`` before this branch wrote "insertion over ..." and
"skew over ..." into its table and exited 1 only when a section could not be
computed. Run ``full-pass``'s report at SS
(``runs/reports/full_pass_clocks_ss.txt``) reads ``clk_core`` 544.5 ps
latest with 89.4 ps of skew and ``clk_div2`` over both limits, and ends
"Clock report: all sections computed" with exit status 0.

The report now ends in one line that names every verdict other than ok and
every section it could not compute, and exits 1 on either.
``make clock_report_bad`` builds three cases from
``tests/cases/clock_report`` (``make_netlist.py`` writes the netlist with
the design's root gate names, ``build_case.tcl`` places it, ``case.sdc``
gives the design's three clocks) and runs the report at SS on the placement
estimate, 23 s in all:

.. list-table::
   :header-rows: 1

   * - Case
     - Insertion, latest sink (ps): ``clk_core``, ``clk_div2``, ``clk_div4``
     - Skew in ``clk_core`` (ps)
     - Crossing pairs (ps)
     - Exit, last line
   * - good
     - 164.4, 189.7, 134.4
     - 0.3
     - -29.8 to +29.8
     - 0; "Clock report: PASS, all sections computed, every verdict ok"
   * - bad
     - 481.6, 354.0, 145.4
     - 299.9
     - -336.2 to +336.3
     - 1; 6 verdicts missed: ``clk_core`` insertion over 350, ``clk_core``
       skew over 80, and the skew of all four clock pairs over 80
   * - crossing
     - 164.4, 366.7, 134.6
     - 0.3
     - -202.3 to +202.3 (``clk_core`` with ``clk_div2``), -29.5 to +29.6
     - 1; 2 verdicts missed: ``clk_core -> clk_div2`` and
       ``clk_div2 -> clk_core`` pair skew over 80

The make targets that call the report write every corner's report, print
each last line and fail when a session failed or its last line is no PASS.
On a copy of the bad case with the report's SDC set to ``case.sdc``
(``CLOCK_REPORT_SDC``) and the placement estimate written as SPEF for the
final-database targets, ``make clock_report_cts``, ``clock_report_final``,
``eco_clock_report`` and ``eco2_clock_report`` each ended with an error:
the SS report missed the 6 verdicts above, TT and FF 5 (every one but the
insertion). ``make clock_report_cts`` on the good case passed at all three
corners. These four runs pointed the targets at the case by make variables
(``CTS_ODB``, ``FINAL_ODB``, ``ECO1``, ``ECO2``) and are not a target of
their own.

The report has not yet judged a flow database. Its figures in the README
(run ``release-1.4``) were read from its table when it still exited 0.

Hand-off shift constraints
--------------------------

The hand-off's shift SDC files were written from
``constraints/anthem_mlse_shift.sdc``, whose case on ``scan_en`` shuts the
ICG cells' rising arc in OpenSTA. The flow and the hand-off's flat timing
read the flow's view of shift mode, which sets the gates' ``SE`` pins
unknown first; the files for the top did not. ``flow/handoff/check_sdc.py``
checked only that a file loads with no warning, and passed.

``tests/cases/handoff/shift_case.v`` has two ``SDFHx1`` flops in one chain,
clocked from ``tck`` through an ``ICGx4`` root gate and an ``ICGx1`` unit
gate. ``write_sdc.py`` wrote a shift file from each SDC with the reference
arrival of ``shift_timing.json``; ``shift_si_ends.tcl`` loaded each in
OpenSTA 3.1.0 as ``flow/handoff/load_sdc.tcl`` does, with the kit's SS
Liberty, and counted the path ends at each ``SI`` pin:

.. list-table::
   :header-rows: 1

   * - Shift file written from
     - Registers with a rising clock
     - Path ends at ``u_flop0/SI``, ``u_flop1/SI``
     - ``check_sdc.py`` at ``8b1e982``
     - ``check_sdc.py`` now
   * - ``anthem_mlse_shift.sdc``
     - 0 of 2
     - 0, 0
     - PASS
     - FAIL: 2 of 2 registers have no rising clock
   * - ``anthem_mlse_shift_flow.sdc``
     - 2 of 2
     - 2, 2 (setup and hold)
     - PASS
     - PASS

``tests/test_handoff_checks.py::test_check_sdc_shift_registers`` runs both
rows and passes only when the first fails and the second passes. With
``set_logic_dc`` OpenSTA prints warning 1521 once for each gate's ``SE``
pin, after the SDC is read. No release's hand-off views were built again:
the register count has not run on the block's netlist.
