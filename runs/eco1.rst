ECO 1 stage: E1 and E2 on release 1.1's routed database
=======================================================

Run ``eco1`` is the ECO stage inside run ``release-1.2`` (``make signoff``
on a clean clone of ``60ca7ac``, ``runs/release-1.2.rst``): ``make
eco_signoff`` after the frozen design's sign-off, on that run's own final
database of the frozen design. The start database's DEF has the sha256 of
release 1.1's (``2b6d0b53...``). The stage's figures come from
``make eco_report`` (``runs/eco1/report.txt``, written by
``eco/eco_report.py``), ``make eco_timing``, ``make eco_leaf_report``, ``make
eco_clock_report`` and sign-off's run of ``signoff/anthem_mlse_eco1.toml``
in the same checkout.

The change and the plan are in the microarchitecture (ECO 1 (release 1.2));
the plan's review is in the design review (ECO 1).

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan (goal)
     - Run ``eco1``
     - Source
   * - ``cells_added``
     - at most 85 (65 cone cells with the ``st_fail`` tap, 72 without, and 13 repair buffers)
     - 70 (65 gates and 5 ``SDFHx1`` flops; no repair buffer)
     - sign-off ``frozen``
   * - ``cells_removed``
     - at most 17
     - 17
     - sign-off ``frozen``
   * - ``cells_moved``, ``cells_resized``
     - 0, 0
     - 0, 0
     - sign-off ``frozen``
   * - ``nets_rerouted``
     - at most 250
     - 164
     - sign-off ``frozen``
   * - hold and slew buffers
     - up to 13 (in ``cells_added``)
     - 0: no endpoint under the 5 ps repair margin at SS or FF in either mode, no net over 300 ps slew
     - ``flow/eco1/repair.tcl`` (``6_eco_6_r1_*``)
   * - fill
     - only under new cells
     - 90 fill cells removed, 33 added (``ECO1_FILL_*``); sign-off counts no fill in its cell figures
     - ``runs/eco1/report.txt``

The ``st_fail`` tap of the plan (ECO-8) could not be made: no layout net
carries ``fail_next`` or its inverse (``eco/netlist_diff.py``'s signature
search, both polarities), since ``st_fail``'s ``D`` is ``fail_next`` merged
with the load enable and the reset. The seven ``u_stats`` gates are copied,
as the plan's case without the tap (72 cone cells) allows; the SAT proofs
reuse 50 layout nets and refuted 4 candidates (``record[0]`` and
``record[1]``'s ``D`` among them). After the scan step, the next state of
the 68 registers ``u_lms/live*`` and ``u_out/record*`` is proved equal to
the patched synthesis (``6_eco_4_check.txt``). The start database's
``D`` nets of ``live[3:0]``, ``record[5]`` and ``record[6]`` carry no hold
buffer chain, so no chain was kept or removed (ECO-9).

The nets that sign-off counts as rerouted (164) are 77 whose connections or
wires changed, 70 new and 17 gone (``runs/eco1/report.txt``). The route
step routed 128 touched nets in 9 min 49 s on 8 threads with 0 violations,
at the first try (no DRT-1231). Some of the 77 were not edited: the router
moved their wires beside the new ones; the run does not separate them.

Slack before and after
----------------------

Worst slack in ps, one mode and corner a session with extracted parasitics
(``make eco_timing``, ``flow/eco1/timing.tcl``; shift mode through the
flow's shift view, ``constraints/anthem_mlse_shift_flow.sdc``). Before is
the start database with its SPEF; after is the ECO's final database with
its SPEF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - SS
     - 123.11
     - 123.08
     - 28.51
     - 28.56
   * - func
     - TT
     - 213.82
     - 213.77
     - 15.36
     - 15.37
   * - func
     - FF
     - 264.14
     - 264.48
     - 5.00
     - 5.03
   * - shift
     - SS
     - 4602.84
     - 4603.23
     - 28.51
     - 28.56
   * - shift
     - TT
     - 4694.57
     - 4693.23
     - 15.36
     - 15.37
   * - shift
     - FF
     - 4736.47
     - 4736.69
     - 5.00
     - 5.03

Sign-off's ``slack`` check on the ECO's database reads setup +123.1 ps
and hold +5.0 ps (``runs/signoff.csv``, row ``anthem_mlse_eco1``).

Clock, leaf and scan
--------------------

- The five new flops hang on ``clock_clk_core_gate1_leaf_2`` below the
  record's clock gate: 24 sinks after (19 before), at the count limit, sinks' bounding box
  15.23 x 11.07 um (10.31 x 6.48 before), arrival spread at SS
  3.11 ps (1.64 before) (``make eco_leaf_report``).
- The project's clock report at SS (``make eco_clock_report``): skew
  ``clk_core`` 43.2 ps (43.2 before), ``clk_div2`` 46.9 ps (46.9), ``clk_div4`` 50.1 ps (49.6); crossing pairs -49.9 to +60.2 ps; insertion ``clk_core`` 259.7 to 302.8 ps (mean 286.0), ``clk_div2`` up to 350.2 ps, ``clk_div4`` up to 351.5 ps, all inside 350 and 420 ps. TT and FF: skew ``clk_core`` 35.0 and 33.4 ps, ``clk_div2`` 42.9 and 42.7 ps, ``clk_div4`` 48.3 and 48.7 ps (``runs/reports/release12_eco1_clocks.txt``).
- Scan: the five flops form one run on leaf 2 of chain 0, which holds 1,171
  flops and returns the shifted pattern inverted; the other core chain holds
  1,166. Hold at FF in shift mode on the six changed ``SI`` pins:
  14.08 (``record[3]``) to 29.83 (``record[18]``), against 5 ps of repair margin; at SS in func mode 40.64 to 69.08 ps. ``make eco_scan_flush`` passes through all eight chains.
- ``make eco_reset_x``: the four-state reset run on the ECO's netlist passes
  in func (3,576 cycles, 0 unknowns, 0 schedule errors) and shift (0
  unknowns) with ``rst_n`` low from time 0 for 8 cycles. Its bench is the
  frozen design's and does not judge ``e_dec`` in words 29 to 31 (design
  review, ECO-12).
- Sign-off on the ECO's database: ``equiv`` proves 11,197 of 11,197
  registers' next states against the patched synthesis; ``rtl`` proves
  11,486 of 11,565 against the patched RTL, with 0 differences in 64 random
  runs of 20,000 cycles; ``gatesim`` passes 24 of 24 bench runs on both
  netlists.

Power and IR drop
-----------------

Sign-off's ``power`` and ``ir`` on the ECO's database: 42.07 mW on the workload at TT (42.07 mW before; SRAMs 22.15, combinational 7.44, sequential 6.83, clock 5.66, leakage 1.23); static drop 0.54% on VSS (3.79 mV) and 0.49% on VDD (3.42 mV), as before.

Run time
--------

Wall time of each step, from its log: edit 2.0 s, place 7.8 s, clock
1.9 s, scan 2.8 s, the next-state check after the scan step about 30 s,
route 9 min 49 s (8 threads), repair measure four sessions of about 51 s
each and the parasitics 26 s, fill 9.1 s, final 7.5 s, extraction 34.8 s,
GDS about 9 s. By file times in run ``release-1.2``: the frozen design's
sign-off report at 01:17:48 UTC, the patched copy's netlist at 01:20:05,
the ECO's GDS at 01:33:50 and the ECO's sign-off report at 01:47:16 (13 min
26 s on 15 threads); from the frozen sign-off to the ECO's verdict, 29.5
minutes.

Open
----

- The leaf's box of 15.23 x 11.07 um gives a half perimeter of 26.3 um,
  against the 20 um span of the specification's Clock trees. The place
  step puts each new cell on free sites beside the logic it connects, not
  inside the leaf's box (design review, ECO-3). Skew and hold hold.
