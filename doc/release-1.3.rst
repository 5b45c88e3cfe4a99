ANTHEM-MLSE release 1.3
=======================

Release 1.3 is commit ``c6d0a47`` on ``main``: the frozen design of release
1.1 (RTL as at ``98f5e96``, constraints unchanged) rebuilt with spare cells
in its base layers, and ECO 1 of release 1.2 carried onto that base. The
same commit holds release 1.4's ECO 2, and one ``make signoff`` at it,
run ``release-1.4`` (``runs/release-1.4.rst``), builds all three; this
note gives the frozen design's and ECO 1's part. The repository holds no
tag.

What changed against release 1.2
--------------------------------

- Spare cells. ``flow/spares.tcl``, sourced after global placement and
  before the scan stitch, puts 1,983 cells in 48 islands: INVx1 384, NOR2x1
  384, NAND2x1 288, AOI21x1 192, OAI21x1 144, XOR2x1 48, XNOR2x1 48,
  BUFx4f 96, BUFx12f 48, TIELOx1 240 and 111 ``SDFHx1`` scan flops (44 on
  ``clk_core``, 52 on ``clk_div2``, 15 on ``clk_div4``). The plan, with the
  mix derived from ECO 1's gates, is in the microarchitecture (Spare cells
  (release 1.3)); its review is in the design review (Spare cells (release
  1.3), SP-1 to SP-14). Names are ``spare_<kind>_i<island>_<n>``; inputs
  are tied low by the island's tie cells, outputs open; gates, ties and tie
  nets are ``dont_touch``; spare flops are left to the tree builder and sit
  on leaves and scan chains of their own clocks.
- Supply pins of the spares: ``global_connect`` after the insertion
  (``edf7c0e``), after run ``release-1.3-try`` failed sign-off's grid and
  ir checks on 3,744 unconnected pins (``runs/release-1.3.rst``).
- Checks: the CI floorplan check holds the spare count, kinds, ties,
  ``dont_touch``, keep-outs and ECO 1's need within 40 um, with a bad-input
  case (``make check_floorplan_spares_bad``); the spare report (``make
  spare_report``) gives count, area, each spare flop's clock arrival and
  power, and fails on a spare supply pin off its net or a free spare flop
  whose ``QN`` reaches a functional pin (bad-input case ``make
  spare_report_bad``, in CI).
- ECO 1: ``eco/netlist_diff.py`` leaves spare flops out of the register
  comparison; the place step puts the five new flops at the centre of
  their leaf's box (design review ECO-3). Its patches, goals and keep list
  are release 1.2's.
- Release 1.2's open review items ECO-1, ECO-12 and ECO-13 became bench
  cases and four-state runs (design review, ECO 1); ECO 1's database has its
  own layout picture (``make eco_layout_image``).

Verdicts (run ``release-1.4``)
------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/anthem_mlse.toml -j 15 --record`` (the frozen
       design)
     - SIGNOFF OPEN anthem_mlse: 27 checks pass; open: equiv (47 of 11,288
       registers' next states undecided, all spare flops: 36 of 52 on
       ``clk_div2``, 11 of 15 on ``clk_div4``; the tool row
       ``anthem_mlse*:equiv:registers`` of ``signoff/pending``); not
       applicable: frozen, antenna, rebuilt, levels, faults, record
       (``runs/reports/release14_frozen_signoff.txt``)
   * - ``signoff run signoff/anthem_mlse_eco1.toml -j 15 --record`` (``make
       eco_signoff``)
     - SIGNOFF OPEN anthem_mlse_eco1: 28 checks pass (``frozen`` 7 of 7,
       ``goals``, ``rtl``, ``gatesim``, ``slack``, ``drc``, ``lvs``, ``ir``
       among them); open: equiv (43 of 11,293 undecided, all spare flops;
       every one of ECO 1's 11,196 registers proved); not applicable:
       antenna, rebuilt, levels, faults, record
       (``runs/reports/release14_eco1_signoff.txt``)
   * - ``make signoff`` as a whole
     - ends with the project's cell-count measure's error (76,376 placed
       instances against 50,000; ``signoff/pending``, ``cell_count``) after
       the sign-off runs, as in releases 1.1 and 1.2

Neither configuration reads SIGNOFF PASS: the equiv check cannot decide
the spare flops of the divided trees, which have no counterpart in the
synthesized netlist. The project's own check (the spare report: every free
spare flop's ``D`` tied and its ``QN`` reaching scan ``SI`` pins alone)
stands in for it and passes on the frozen database (111 free spare flops,
0 other loads).

Release 1.1 against release 1.3
-------------------------------

Release 1.1's figures are from run ``release-1.1`` (doc/release-1.1.rst),
release 1.3's from run ``release-1.4``: the frozen database, and ECO 1's
where the row says so.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - Standard cells, final (``scripts/count_by_unit.py``)
     - 78,799
     - 80,779: the design's 78,775 and 2,004 on the spares line (1,983
       spare cells, 21 hold buffers on their scan links); ECO 1: 80,834
   * - Utilization at the floorplan, placed, final
     - 53.6%, 53.5%, 55.6%
     - 53.6%, 54.3%, 56.4% (sign-off ``utilisation_pct``; ECO 1 56.5%)
   * - Setup WNS, func, SS / TT / FF
     - +123.1 / +213.8 / +264.1 ps
     - +122.5 / +209.1 / +257.3 ps; ECO 1 +122.5 / +209.3 / +257.2
   * - Setup WNS, shift, SS
     - +4,602.8 ps
     - +4,604.5 ps; ECO 1 +4,604.3
   * - Hold, worst, SS / TT / FF (both modes)
     - +28.5 / +15.4 / +5.0 ps
     - +30.8 / +15.7 / +5.0 ps; ECO 1 the same (FF +5.1)
   * - Hold buffers, final
     - 2,931
     - 2,642 (hold column of ``count_by_unit.py``; 7 of them on the spares
       line)
   * - Insertion at SS, latest sink: ``clk_core``, ``clk_div2``, ``clk_div4``
     - 302.8, 350.1, 350.8 ps
     - 327.7, 373.4, 345.3 ps (limits 350, 420, 420); ECO 1 327.7, 373.4,
       347.5
   * - Skew at SS within the clocks; crossing pairs
     - 43.2, 46.9, 49.6 ps; -49.9 to +60.2 ps
     - 51.9, 61.7, 51.8 ps; -36.4 to +58.1 ps (limit 80); ECO 1 51.9,
       61.7, 54.0 ps, -36.4 to +58.1 ps
   * - Skew at FF within the clocks; crossing pairs
     - not in this table in release 1.1
     - 39.7, 55.7, 55.4 ps; -23.2 to +33.8 ps; ECO 1 39.7, 55.7, 57.3 ps
   * - Static IR drop
     - 0.54%
     - 0.542% on VSS (3.79 mV), 0.564% on VDD (3.95 mV), frozen and ECO 1
   * - Power on the workload at TT (sign-off)
     - 42.07 mW
     - 42.60 mW; ECO 1 42.61 mW
   * - Spare cells' power (``make spare_report``, TT, default activity 0.1
       with the tie outputs at 0)
     - none
     - gates and ties 0.2 uW (leakage), spare flops 71.9 uW (clock pins),
       against 84.69 mW for the block under the same activity
   * - SLVT share, final
     - 8.3%
     - 8.4%
   * - Wire
     - 378,191 um
     - 379,301 um; ECO 1 380,977 um
   * - ECO 1: cells added, removed, moved, resized; nets rerouted
     - release 1.2: 70, 17, 0, 0; 164
     - 72, 17, 0, 0; 159 (goals 85, 17, 0, 0, 250)
   * - Scan flush, frozen and ECO 1
     - 8 of 8 chains
     - 8 of 8 chains, 1,992 cycles, 0 errors each; chains 1,188, 1,188,
       1,735 (four), 990, 989 flops, ECO 1's chain 0 1,193
   * - Four-state reset run, frozen and ECO 1
     - func and shift pass
     - func and shift pass after 8 reset cycles; ECO 1 also func after 4,
       with ``fail_run`` judged on ``e_dec`` (ECO-12)

The spares raise the placed utilization by 0.8 points and the clock trees'
latest sinks by 23 to 25 ps at SS in ``clk_core`` and ``clk_div2``, within
their limits; the trees balance 111 more sinks.

Hand-off
--------

``make -j2 handoff HANDOFF_RESULTS=build/eco1/final
HANDOFF_SIGNOFF=build/signoff/anthem_mlse_eco1
HANDOFF_DIR=build/handoff_eco1`` in run ``release-1.4``'s checkout, from
ECO 1's final database, 207 s: every check passes (pins 8 of 8, the four
SDC files, parasitics at SS and FF, both models: 41 port slacks within
+6.7 ps at SS and +1.9 ps at FF of flat timing, tolerance 10 ps). The LEF
has release 1.1's size (14,574 bytes) and its 37 pins pass the hand-off's
pin checks against the GDS, netlist and Liberty, but its sha256
(``1a38464d...``) differs from release 1.1's (``a2afbb0c...``). Release
1.1's LEF is not kept on this machine, so the differing bytes were not
found; the LEF equality that the issue asks for is not shown
(``runs/reports/release14_handoff_eco1.txt``).

Open
----

- SIGNOFF OPEN in both configurations: equiv's undecided spare flops (the
  tool row above).
- The hand-off LEF's sha256 differs from release 1.1's.
- The instance count (``signoff/pending``, ``cell_count``).
- The spare cells serve no function until used, against the requirements'
  ask that every cell serve it (design review SP-10).
