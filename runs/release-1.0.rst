Release run 1.0: make signoff on a clean checkout
==================================================

Run ``release-1.0`` built the design from the committed files of one
checkout, from synthesis to the recorded sign-off run, with ``make signoff``.
It is the run of release 1.0 and of every figure in ``doc/release-1.0.rst``
(the README of release 1.0 gave them too).

- A clean clone of ``main`` at ``06fdf4e``, with ``build/`` a link to an
  empty folder under ``/var/cache``. ``make signoff`` built every stage
  from synthesis through the routed ECO and the renaming of the final
  database (06:48 to 09:50 UTC), then stopped at ``make -k measure``: the
  cell-count measure fails by design (113,427 placed instances against the
  plan of 50,000; ``cell_count`` in ``signoff/pending``), and the recipe
  did not go on past it.
- The checkout was then brought forward to ``1dfe1bf``. The commits between
  change the recipe of ``make signoff`` (the measure's failure no longer
  stops the reports and the sign-off run), the clock report targets (the
  corner was lost from the library names), ``signoff/pending`` (the hold
  and slew rows removed) and ``scripts/count_by_unit.py`` with its test; no
  input of a flow stage. ``make signoff`` at ``1dfe1bf`` found every stage
  up to date, remade the GDS from the renamed DEF (the same DEF), and ran
  the tests, the early run, the floorplan check, the measures, the clock
  reports, the scan flush and the recorded sign-off run.

Thread counts are pinned: the flow on 8 threads, routing and the ECO repair
on 12, the ECO measures on 2 each, four side by side, sign-off on 15.

What changed from run ``closure-1``
-----------------------------------

- ``flow/hooks/post_cts.tcl`` runs ``repair_design`` (slew and capacitance
  margins of 20%) after the scan reorder. It found 23 slew and 1 capacitance
  violations and put 66 buffers on 22 nets.
- ``flow/eco_route_hold.tcl`` also lists nets over 300 ps of slew at SS and
  puts a BUFx12f beside each driver to take its loads, where setup allows.
- The routed ECO runs in rounds. Each round measures the extracted final
  database in both modes at FF and SS and repairs what it finds; the next
  round measures again. On ``closure-1``'s database, one buffer beside the
  first flop of chain 3 took that hop from +1.4 ps to -21.9 ps at FF: the
  buffer rerouted the long net from the port buffer and ended its slow edge
  (79.9 ps of wire delay with 269 ps of slew at the pin) at the buffer
  (34.6 ps). A trial that put such buffers beside the driver fared no
  better on that database (``u_vit_a/u_bm/product[15]`` SI from -11.9 ps to
  -14.0 ps) and broke the slew limit on the new long nets. The rounds take
  what a repair leaves.
- The ECO and the renaming run once per routed database, behind a stamp, so
  that the later report targets of ``make signoff`` do not run them again.

Stages
------

Times from ``scripts/stage_times.py`` on the run's logs (minutes, peak GB).
A second run of the same flow at ``ac9a43b`` (below) ran beside it until
09:00, so the stages from placement to detailed routing shared the machine.

.. list-table:: Stage times of run ``release-1.0``
   :header-rows: 1

   * - Stage
     - Minutes
     - Peak GB
   * - Synthesis (``1_2_yosys``)
     - 5.4
     - 0.6
   * - Floorplan, macros, taps, grid
     - 2.2
     - 1.2
   * - Global placement, resizing, legalization
     - 15.2
     - 2.2
   * - Clock trees, reorder, repair (``4_1_cts``)
     - 8.6
     - 2.8
   * - Hold ECO at FF and SS
     - 4.2
     - 1.5
   * - Global route
     - 7.6
     - 3.0
   * - Detailed route
     - 49.5
     - 16.4
   * - Routed ECO round 1: four measures side by side, repair
     - 2.5 + 27.0
     - 16.8
   * - Routed ECO round 2
     - 2.3 + 20.0
     - 16.7
   * - Routed ECO round 3: measures only
     - 2.1
     - 1.8
   * - Final report (each round)
     - 8.4
     - 4.2

The flow took 3 h 2 min from the clone to the renamed database, with the
second run beside it.

Routed ECO
----------

.. list-table:: Routed ECO by round (worst hold slack on the extracted database, ps)
   :header-rows: 1

   * - Round
     - func FF
     - func SS
     - shift FF
     - shift SS
     - Endpoints under 5 ps
     - Nets over 300 ps at SS
     - Cells added
   * - 1
     - -1.6
     - +22.7
     - +15.4
     - +39.3
     - 10 (func FF)
     - 10
     - 10 BUFx2, 10 BUFx12f
   * - 2
     - +4.2
     - +22.7
     - +15.4
     - +39.3
     - 1 (``u_hist_x0`` SRAM ``we_in``)
     - 0
     - 1 BUFx2
   * - 3
     - +5.6
     - +22.7
     - +15.4
     - +39.3
     - 0
     - 0
     - none

Round 1's endpoints were scan inputs in ``u_vit_b`` and ``u_lms``, data
inputs of ``u_lms/slot_update_even`` and one SRAM write enable. The ten nets
over the slew limit were inverters (INVx1) in the two decoders' ACS units,
each driving four MAJ or XOR inputs, and one net in ``u_vit_b/u_bm``; the
placement estimate had kept them under the repair's margin. Each detailed
route of a round ended with 0 violations.

Final database
--------------

118,995 instances: 118,987 standard cells and 8 SRAMs
(``scripts/count_by_unit.py``; 4,150 taps, 74,672 fill cells and 75,365
decaps apart). 53.3% utilization and 6.6% SLVT at placement (the project's
measures). Hold buffers by the pin their chain ends at
(``flow/hold_buffer_classes.tcl``): 3,646 after the tree (scan 587, data
2,044, SRAM 1,015) and 3,657 in the final database (scan 593, data 2,047,
SRAM 1,017), against 17,984 in run ``full-pass``.

.. list-table:: Clock report on ``6_final.odb`` with ``6_final.spef`` (``runs/reports/release1_final_clocks_*.txt``; ps)
   :header-rows: 1

   * - Corner
     - ``clk_core`` mean / max / skew
     - ``clk_div2``
     - ``clk_div4``
     - Crossing pairs
   * - SS
     - 302.5 / 328.0 / 41.8
     - 346.3 / 389.1 / 75.8
     - 333.8 / 351.3 / 46.9
     - -51.0 to +70.4
   * - TT
     - 244.1 / 262.6 / 33.5
     - 276.8 / 322.6 / 69.3
     - 270.7 / 291.0 / 43.5
     - -38.7 to +50.9
   * - FF
     - 213.8 / 230.0 / 30.6
     - 240.4 / 289.2 / 68.6
     - 238.2 / 261.5 / 43.3
     - -32.7 to +40.0

The limits are 350 ps on ``clk_core`` and 420 ps on the divided clocks, at
every sink, and 80 ps of skew within a clock and at every crossing pair.
The trees at CTS equal those of run ``closure-1``
(``runs/reports/release1_cts_clocks_*.txt``).

The scan flush on the final netlist (``make scan_flush_final``,
``scripts/scan_flush.sh`` on 8 threads; build 221 s) shifted 1,988 cycles
through the eight chains (1,185, 1,185, 1,731 x 4, 982, 982 flops) with 0
errors: SCAN FLUSH PASS. The flush's failure on swapped scan inputs was
shown on run ``closure-1``'s netlist (530 errors) and was not repeated here.

Sign-off
--------

``signoff run signoff/anthem_mlse.toml -j 15 --record``, the last step of
``make signoff``, took 1,436 s. **SIGNOFF PASS**: 28 checks passed; frozen,
antenna, rebuilt, levels, faults and record were not applicable
(``runs/reports/release1_signoff_recorded.txt``; worst paths in
``runs/reports/release1_worst_paths.txt``). ``runs/signoff.csv`` holds its
figures.

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +84.2
     - +22.7
   * - func
     - TT
     - +183.6
     - +11.8
   * - func
     - FF
     - +239.2
     - +5.6
   * - shift
     - SS
     - +4560.8
     - +22.7
   * - shift
     - TT
     - +4668.5
     - +11.8
   * - shift
     - FF
     - +4721.9
     - +5.6

Setup's worst path runs from ``scan_in[7]`` to ``u_lms/u_grad/gradient[78]``
SI through hold buffers, as in run ``closure-1``. Hold's worst path at FF is
``u_lms/u_grad/window[65]`` to ``u_lms/bank[112]``, a register-to-register
path inside ``u_lms``, in both modes. The routed ECO's own measure read
the same +5.6 ps at FF in func mode.

Other figures of the run: 45,956 timed endpoints, 4 exceptions with 0
excepted endpoints; clock pin slew 47.5 ps at TT; power 47.09 mW on the
workload at TT (SRAMs 22.15, combinational 10.40, sequential 7.26, clock
7.28, leakage 1.28); static IR drop 0.58% (4.06 mV); DRC 0 in 73 of 364
windows; LVS 7 of 7; 512,184 um of wire and 1,091,671 vias, 0 router
violations; 55.3% utilization; mutants 26 of 30 (86.7%) and 17 of 20 in
control; coverage 98.7% of lines and 98.3% of branches; latency 1,088
cycles and 1,000 samples per 1,000 cycles on the bench, and 24 of 24
gate-level runs on the synthesized and final netlists.

The project's measures in the same ``make signoff``: utilization 53.3% and
SLVT 6.6% at placement pass; the cell count fails, 113,427 placed
instances against 50,000 (``cell_count`` in ``signoff/pending``), so
``make signoff`` ended with an error after the sign-off run, as its recipe
says.

Hand-off and release run
------------------------

``make -j2 handoff`` in the release checkout (10:56 to 11:07 UTC) built the
views into ``build/handoff`` and passed every check: pins, ports and labels
agree in LEF, netlist, Liberty and GDS (8 of 8 checks); each stand-alone SDC
loads on the final netlist with no warning; the parasitics annotate every
driver with a load; the Liberty models' port slacks lie within +5.7 ps (SS,
``w_cfg`` setup) and -2.5 ps (FF, ``rst_n`` setup) of the flat timing of
the database, against a tolerance of 10 ps
(``runs/reports/release1_handoff_checks.txt``; the manifest with each
view's hash in ``runs/reports/release1_handoff_manifest.txt``).

``signoff run signoff/anthem_mlse.toml --release --out build/signoff_release
-j 10``, beside the hand-off build, took 1,651 s and reads **SIGNOFF PASS**:
29 checks, the record against ``runs/signoff.csv`` among them
(``runs/reports/release1_signoff_release.txt``).

The second run at ``ac9a43b`` (``closure-2``)
---------------------------------------------

Run ``closure-2`` was the first ``make signoff`` on a clean clone, at
``ac9a43b``: the same flow to the routed database, and a routed ECO of one
round with the first form of the slew repair (BUFx6f). Its flow's logs and
databases equal those of ``release-1.0`` up to the routed ECO: the four
measures of its round read the same worst slacks and the same ten
endpoints. Its ``make signoff`` stopped at the cell-count measure, like the
release run's first one. Its sign-off run, started by hand
(``signoff run signoff/anthem_mlse.toml -j 6``, not recorded), read hold met
in both modes at every corner (worst +4.2 ps, func FF) and no slew over the
limit; it failed only on the two pending rows that no longer covered
anything and on the record, whose figures were still those of run
``closure-1``. The hold and slew rows were removed from ``signoff/pending``
for the release run.
