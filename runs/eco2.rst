Run eco2: ECO 2, metal only, on release 1.3's ECO 1 database
==============================================================

ECO 2's stage (``make eco2_stage``, ``eco/eco2_stage.mk``) and sign-off
(``make eco2_signoff``) as steps of run ``release-1.4``: ``make signoff``
on a clean clone of ``c6d0a47`` (``runs/release-1.4.rst``). The start is
ECO 1's final database of the same run. A trial of the same stage, run
``eco2-trial``, ran earlier at ``p_eco2`` on ECO 1's database of run
``release-1.3-try``; its assignment report is the same as this run's
(``spares.txt`` equal but for its header), and its sign-off failed only
grid, ir and record, since that base's spares had no supply nets.

Stage (09:55 to 10:13 UTC, 18 min with the synthesis)
------------------------------------------------------

- Difference: 4 registers whose next state changes (``u_lms/live[3:0]``),
  5 new (``u_frm/cfg_fail_hold``, ``u_lms/set_fail_hold[3:0]``), 0 removed;
  plan of 31 gates and 5 flops, 33 layout nets reused, each proved by SAT
  (``runs/eco2/diff_head.txt``).
- Mapping and assignment: 61 spare gates (NOR2 15, NAND2 13, INV 12, AOI21
  11, OAI21 10) and 5 spare flops (``spare_dffcore_i05_1``;
  ``spare_dffdiv4_i14_0``, ``_i15_1``, ``_i15_0``, ``_i16_0``), at most
  30.56 um and 11.72 um on average from the centre of their connections
  (reach 40 um); 25 gates that nothing reads any more tied off by metal
  (``runs/eco2/spares.txt``, which also gives the spares used and left by
  island).
- Edit: 312 pins moved, 132 nets touched, 25 nets removed, no cell created,
  removed, moved or resized (``runs/eco2/6_eco2_1_edit.txt``). Check: the
  edited netlist against the ECO 2 synthesis, every register and output by
  8,192 random patterns (the five spare flops by the registers they stand
  for), ``u_lms/live[3:0]`` proved by SAT: PASS
  (``runs/eco2/6_eco2_1_check.txt``).
- Route: 132 nets routed again incrementally on 8 threads, 9 min 33 s, 0
  violations.
- Measure on the extracted route: no endpoint under 5 ps of hold at FF or
  SS in func or shift mode, no net over 300 ps of slew at SS. No buffer.
- GDS layers against ECO 1's GDS (``runs/eco2/6_eco2_layers.txt``): 13
  changed, M1 to M7 and V1 to V6 (M1 0.026 um2 of XOR); every base layer
  (wells, implants, gate, active and the other front-end layers, V0) and
  the boundary the same.

Sign-off
--------

``signoff run signoff/anthem_mlse_eco2.toml -j 15 --record``: **SIGNOFF
OPEN** anthem_mlse_eco2, 28 checks pass; open: equiv (43 of 11,294
registers' next states undecided, all free spare flops of ``clk_div2`` (35)
and ``clk_div4`` (8); every one of the 11,201 registers of the ECO 2
synthesis proved, the five on spare flops among them); not applicable:
antenna, rebuilt, levels, faults, record
(``runs/reports/release14_eco2_signoff.txt``).

.. list-table:: Goals and ``[frozen]`` (start: ECO 1's final database)
   :header-rows: 1

   * - Figure
     - Goal
     - Run
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0 each
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - at most 200
     - 160: 3 more than the edit's 157 (132 routed again, 25 removed)
   * - ``frozen``: base_layers, ports, pins, pin_order, outline, clock_tree
     - no change
     - 0 changes each

.. list-table:: Worst slack, sign-off, before (ECO 1) and after (ECO 2)
   :header-rows: 1

   * - Mode, corner
     - Setup before / after (ps)
     - Hold before / after (ps)
   * - func SS
     - +122.5 / +123.1
     - +30.8 / +30.8
   * - func TT
     - +209.3 / +209.7
     - +15.7 / +15.7
   * - func FF
     - +257.2 / +257.9
     - +5.1 / +5.1
   * - shift SS
     - +4,604.3 / +4,602.2
     - +30.8 / +30.8

- Clocks (``make eco2_clock_report``): insertion at SS, latest sink 327.7,
  373.4 and 345.9 ps; skew 52.0, 61.7 and 52.2 ps; ``clk_core`` to
  ``clk_div4`` pairs 1,383 (1,367 before: the new pairs into the four spare
  ``dffdiv4`` flops), -23.6 to +14.2 ps at SS and -23.1 to +9.2 ps at FF,
  within 80 ps. Trees unchanged (sign-off ``clock_tree``).
- IR drop 0.542% on VSS and 0.564% on VDD, as before. Power 42.61 mW on the
  workload at TT (ECO 1 42.61 mW).
- Scan flush through all eight chains on ECO 2's final netlist with ECO 1's
  chain plan: 1,992 cycles, 0 errors. Four-state reset runs: func and shift
  pass after 8 reset cycles, func after 4, ``fail_run`` judged on ``e_dec``.
- Function on the patched copy (sign-off): bench 16 of 16 items, coverage
  98.8% of lines and 98.4% of branches, mutants 27 of 30 and 17 of 20 in
  control, ``rtl`` 11,606 of 11,662 registers proved with 0 differences in
  64 random runs, ``gatesim`` 24 of 24.
