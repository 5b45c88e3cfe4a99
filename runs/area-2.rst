Run area-2: the area plan's RTL and flow, to placement
======================================================

Placement trial of the area plan (ANTHEM-MLSE microarchitecture, Area plan
for release 1.1): flow rows F1 and F2 (run ``area-1``) with the RTL of rows
V1 to V3 (decoders) and L1 to L5 (adaptation), in a separate checkout of
``bc477c4`` with those files. The clock unit was release 1.0's; row K1
changes ``u_clk`` by 7 cells (58 to 65 in the flow's synthesis, measured on
its own). ORFS placement at 4 threads.

Function checks on the same tree, ``signoff run signoff/anthem_mlse.toml
--only lock,design,bench,coverage,mutants -j 3``: lock 3 of 3, design 14 of
14, bench 16 of 16 (latency 1,088 in every run), coverage and mutants pass
(``SIGNOFF PARTIAL``, as with ``--only``).

Synthesis
---------

``scripts/count_by_unit.py`` on ``1_2_yosys.v`` (standard cells):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Run ``area-1`` (F1, F2)
     - Run ``area-2``
   * - ``u_vit_a``
     - 32,202
     - 23,402
     - 19,506
   * - ``u_vit_b``
     - 32,234
     - 23,389
     - 19,344
   * - ``u_lms``
     - 33,036
     - 22,730
     - 19,519
   * - ``u_ffe``
     - 11,973
     - 11,985
     - 11,973
   * - ``u_out``, ``u_frm``, ``u_pf``, ``u_hist``, ``u_clk``, top
     - 7,178
     - 7,178
     - 7,178
   * - Total
     - 116,623
     - 88,684
     - 77,520

Registers 11,190 (11,262 in release 1.0), clock gates 196 (173). Yosys
``stat``: 13,072 um2 of cells and SRAMs (16,868 in release 1.0).

Placement
---------

Die 230.04 x 116.10 um (26,708 um2) from ``flow/floorplan.py`` at 54%;
74,744 placed instances (taps and fill left out), 53.5% utilization, SLVT
6.8% of cells.

Worst setup slack per clock pair at SS, placement estimate, ideal clocks
(``flow/report_timing.tcl``; ``runs/reports/area2_place_timing_ss.txt``):

.. list-table::
   :header-rows: 1

   * - Launch, capture
     - Run ``area-2`` (ps)
     - Run ``area-1`` (ps)
   * - ``clk_core``, ``clk_core``
     - 208.3
     - 241.8
   * - ``clk_core``, ``clk_div2``
     - 239.0
     - 235.1
   * - ``clk_core``, ``clk_div4``
     - 221.6
     - 214.8
   * - ``clk_div2``, ``clk_core``
     - 429.7
     - 448.2
   * - ``clk_div2``, ``clk_div2``
     - 329.6
     - 265.7
   * - ``clk_div4``, ``clk_core``
     - 628.1
     - 627.2
   * - ``clk_div4``, ``clk_div4``
     - 1384.0
     - 1713.6
   * - inputs, outputs
     - 260.0, 330.6
     - 251.6, 257.7
   * - hold, all
     - 17.5
     - 11.4

V3 took the decoders from +265.7 to +329.6 ps. The quarter-rate units lose
330 ps with L1 to L4 and keep +1,384 ps at 3,765 ps.

Not run: clock trees, routing and sign-off of this netlist; the scan flush
of its chains; the hold ECO that V1's 892 flop-to-flop links per decoder
will need.

Clock trees and hold ECO
------------------------

``make cts`` on the same checkout (ORFS at 4 threads, the hold ECO at 8),
then ``flow/clock_report.tcl`` at SS on ``4_cts.odb`` with the placement
estimate and ``flow/hold_buffer_classes.tcl``
(``runs/reports/area2_cts_clocks_ss.txt``):

- Insertion at SS, mean / max: ``clk_core`` 303.7 / 322.9 ps, ``clk_div2``
  325.3 / 357.3 ps, ``clk_div4`` 343.5 / 377.2 ps (limits 350 and 420 ps);
  skew 50.1, 50.3 and 50.7 ps; register crossing pairs -56.4 to +56.7 ps
  (limit 80 ps).
- Balance buffers: 251 (612 in release 1.0).
- Hold buffers after the ECO at FF and SS: 4,219 (scan 576, data 2,861,
  SRAM 782), against 3,646 at the same stage of release 1.0 (587, 2,044,
  1,015). The data class grew by 817: V1's shift-register banks add 892
  flop-to-flop links a decoder, which the analysis had put at up to about
  580 buffers. Rows H1 and C1 of the plan are not in this run.
