Release run 1.1: make signoff on a clean checkout of one commit
===============================================================

Run ``release-1.1`` built release 1.1 from the committed files of one
commit, from synthesis to the recorded sign-off run, with ``make signoff``.
It is the run of every release 1.1 figure in ``doc/release-1.1.rst`` (the
README of release 1.1 gave them too).

- A clean clone of ``main`` at ``0915747``, with ``build/`` a link to an
  empty folder under ``/var/cache``, and ``make signoff`` in it from
  02:16 UTC on 2026-12-22. A CI rehearsal of the same commit ran beside it at
  ``nice 19`` for its first quarter hour. No file of the checkout changed
  during the run.

Thread counts are pinned: the flow on 8 threads, routing and the routed
ECO's repair on 12, the ECO's measures on 2 each, four side by side,
sign-off on 15.

Attempts before it
------------------

Three ``make signoff`` runs of release 1.1 stopped in detailed routing,
all with the same fault:

.. list-table::
   :header-rows: 1

   * - Commit
     - Outline
     - Stopped at
     - Cause and change
   * - ``7e2ee70``
     - 230.04 x 116.10 um, SRAMs flush with the core edges
     - ``5_2_route``, iteration 0 at 20%: DRT-0255, no path to three pins of
       ``u_surv_a0``
     - The north SRAMs' M4 pins lay between tracks (DRT-0419 on their 450
       pins). Commit ``2681069`` made the core height whole 8-row steps, so
       that the north pins lay on the tracks of the south ones.
   * - ``2681069`` and the same with a 10 ps hold margin, side by side
     - 231.12 x 116.64 um
     - ``5_2_route``, iteration 0 at 20%: DRT-0255, no path to four pins of
       ``u_surv_b1``
     - The south pins lay between tracks too, and pin access had found via
       points only (0 planar, 450 via). Trials on the global route (below)
       led to commit ``b714169``: each SRAM less than one M4 pitch off its
       edge, with its pins on M4 tracks.

Commit ``1736cab`` (``b714169`` with the hold ECO's data margin at 10 ps)
then ran twice on clean clones:

- From 22:57 UTC on 2026-12-21 it reached the routed ECO: 243 balance
  buffers and 1,904 hold buffers after the tree, 0 global-route overflow,
  detailed routing in 34.5 min with 0 violations, 600 planar access points
  on the SRAMs and no DRT-0255. The machine stopped in the routed ECO's
  first measures, and its folder was lost with it.
- From 00:17 to 01:39 UTC on 2026-12-22, on a new machine, ``make signoff``
  ran to its end and read **SIGNOFF FAIL**: 27 checks passed and ``rtl``
  failed (``runs/reports/release11_1736cab_signoff_rtl_fail.txt``). 400 of
  11,409 registers differed from the RTL or had no partner
  (``runs/reports/release11_1736cab_rtl_points.txt``): taps 1 and 2 of the
  FFE delay line with the windows and products behind them, and 24 bits of
  each decoder's branch-metric energies. Synthesis had packed those arrays
  into wide words (``memory_share`` and ``opt_mem`` in synth's memory
  pass): the delay line's 23 words of 6 bits became words of 48, 48 and
  42 bits, and the registers ``line_sample[1][0]`` to ``[5]`` of the
  netlist held tap 8 under the names of the RTL's tap 1. The bench and
  gate-level simulation passed on both netlists, and ``equiv`` passed.
  Release 1.0's sign-off passed ``rtl`` (1,275 s) with the same synthesis
  script for the FFE; why it passed there was not examined. Commit ``0915747`` collects and maps the RTL's arrays
  before any memory optimization, so that each register keeps its word's
  name and bit; ``signoff run --only rtl`` on its synthesized netlist
  passed (7 of 7 items, 386 s; 65 of 34,756 compare points on random
  cycles). An earlier form of the change (``memory -nordff -nowiden``) put
  the FFE right and left 48 bits of the energies differing, since
  ``opt_mem`` still dropped their unwritten columns.

  The same run gave: setup func +132.4 ps at SS; hold +5.1 ps func FF and
  +0.9 ps shift FF (``w_data[0]`` to ``u_frm/word_data[0]``, whose clock
  came 40.7 ps later than the port's reference through the two alignment
  buffers); the project's clock report on the extracted database at SS:
  ``clk_core`` 303.8 / 327.5 / 349.0 ps (min / mean / max) with 45.1 ps of
  skew, ``clk_div2`` 305.8 / 323.6 / 357.3 ps with 51.5 ps. Two alignment
  buffers had taken ``clk_core``'s latest sink to 360.4 ps on the SS
  estimate after the tree. Commit ``0915747`` takes back an alignment
  buffer that brings the latest sink over 350 ps on the estimate.

Trials of the detailed router on the global route of ``2681069``
(``detailed_route -or_seed 7 -droute_end_iter 1``, 5 or 7 threads, the
database changed as listed):

.. list-table::
   :header-rows: 1

   * - Trial
     - Pin access (macros)
     - Iteration 0
   * - as routed, seed 1
     - 1,500 points made, 450 valid via, 0 planar
     - DRT-0255 on ``u_surv_a0`` and ``u_surv_b0`` (12 errors) before 20%
   * - ``u_surv_b1`` 24 nm up
     - the same
     - the same 12 errors
   * - ``u_surv_b1`` one site (54 nm) east
     - the same
     - the same 12 errors
   * - every SRAM moved in x to put an M5 track through its pins' centre
     - 450 made, 150 valid via, 0 planar
     - DRT-0255 on ``u_hist_z1`` and ``u_surv_a0`` before 20%
   * - every SRAM 24 nm up, its pins on M4 tracks
     - 450 made, 450 valid planar
     - 30% with no DRT-0255; stopped there

The seed and the thread count changed which SRAM failed, not whether one
did.

Stages
------

Times from ``scripts/stage_times.py`` on the run's logs (minutes, peak GB).

.. list-table:: Stage times of run ``release-1.1``
   :header-rows: 1

   * - Stage
     - Minutes
     - Peak GB
   * - Synthesis (``1_2_yosys``)
     - 2.5
     - 0.6
   * - Floorplan, macros, taps, grid
     - 1.1
     - 1.1
   * - Global placement, resizing, legalization
     - 5.8
     - 1.8
   * - Clock trees, reorder, repair (``4_1_cts``)
     - 3.3
     - 1.9
   * - Hold ECO at FF and SS
     - 2.0
     - 1.1
   * - Global route
     - 3.8
     - 2.3
   * - Detailed route
     - 15.4
     - 13.1
   * - Routed ECO round 1: four measures side by side, repair
     - 0.9 + 7.4
     - 13.1
   * - Routed ECO round 2
     - 0.9 + 7.0
     - 13.1
   * - Routed ECO round 3
     - 0.7 + 5.2
     - 13.0
   * - Final report (each round)
     - 3.7
     - 3.0

``make signoff`` took 1 h 44 min from the clone to the end of its sign-off
run (02:16:07 to 03:59:42 UTC): the routed database at 03:25, the renamed
final database at 03:29, the project's reports and four-state runs from
03:30 to 03:48, the sign-off run from 03:48.

Clock trees
-----------

260 balance buffers: in the first round 1 leaf of ``clk_core``, 221 of
``clk_div2`` and 18 of ``clk_div4`` were more than 50 ps ahead of their
tree's latest leaf, and 14 of ``clk_div2`` in the second. The alignment step measured ``clk_core``'s mean at 311.2 ps
and the earlier divided mean at 337.3 ps on the SS estimate (target
332.3 ps). One BUFx24 took the mean to 329.7 ps and the latest sink to
350.4 ps; the step took it back, and the tree has no alignment buffer.
The hold ECO after the tree added 2,727 buffers (``flow/hold_buffer_classes.tcl``
on ``4_cts.odb``: scan from a port 31, scan 572, data 1,606, SRAM 518).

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
     - -2.7
     - +22.4
     - +7.7
     - +27.1
     - 198 (func FF)
     - 5
     - 198 BUFx2, 5 BUFx12f
   * - 2
     - +4.3
     - +28.5
     - +7.7
     - +27.1
     - 7 (func FF)
     - 0
     - 6 BUFx2
   * - 3
     - +5.0
     - +28.5
     - +7.7
     - +27.1
     - 1 (``u_lms/bank[255]`` D at +4.997 ps)
     - 0
     - none

Round 1's endpoints were mostly ``clk_core``-to-divided crossings into
``u_lms`` (``bank``, ``set_threshold``, ``set_mu_ffe``, ``set_occ_min``,
``set_limit``; 161 of 198 in ``u_lms``), with 8 scan inputs. With no
alignment buffer, ``clk_core``'s tree runs 36.0 ps ahead of ``clk_div2``'s
mean and 41.2 ps ahead of ``clk_div4``'s at SS on the extracted database,
and these crossings take the hold margin. Round 3's one endpoint was under
the margin by 0.003 ps; the repair sized no buffer for it, and its
detailed route, fill and final report ran on an unchanged database. Each
detailed route of a round ended with 0 violations.

Final database
--------------

78,807 instances: 78,799 standard cells and 8 SRAMs
(``scripts/count_by_unit.py``; 3,558 taps, 46,223 fill cells and 52,263
decaps apart). 53.5% utilization and 6.6% SLVT at placement (the project's
measures; 74,391 placed instances); 8.3% SLVT in the final database (6,513
of 78,799 cells; ``runs/reports/release11_slvt_final.txt``). Hold buffers by
the pin their chain ends at: 2,727 after the tree and 2,931 in the final
database (scan from a port 35, scan 576, data 1,800, SRAM 520), against
3,657 in release 1.0.

.. list-table:: Clock report on ``6_final.odb`` with ``6_final.spef`` (``runs/reports/release11_final_clocks_*.txt``; ps)
   :header-rows: 1

   * - Corner
     - ``clk_core`` mean / max / skew
     - ``clk_div2``
     - ``clk_div4``
     - Crossing pairs
   * - SS
     - 285.8 / 302.8 / 43.2
     - 321.8 / 350.1 / 46.9
     - 327.1 / 350.8 / 49.6
     - -49.9 to +60.2
   * - TT
     - 228.3 / 241.7 / 35.0
     - 253.4 / 279.9 / 42.9
     - 265.5 / 290.3 / 47.8
     - -40.4 to +46.5
   * - FF
     - 198.4 / 211.4 / 33.4
     - 217.8 / 243.8 / 42.7
     - 233.9 / 260.1 / 48.3
     - -37.1 to +41.1

The limits are 350 ps on ``clk_core`` and 420 ps on the divided clocks, at
every sink, and 80 ps of skew within a clock and at every crossing pair.
On the placement estimate after the tree (``runs/reports/release11_cts_clocks_*.txt``)
``clk_core`` reads 301.5 / 322.2 / 50.2 ps at SS.

The scan flush on the final netlist (``make scan_flush_final``) shifted
1,979 cycles through the eight chains (1,166 x 2, 1,722 x 4, 982 x 2 flops)
with 0 errors: SCAN FLUSH PASS. The four-state reset simulation of the final
netlist (``make reset_x_final``), with ``rst_n`` low from time 0 for 8
cycles, passes in func and shift (452 s;
``runs/reports/release11_reset_x_final.txt``).

Sign-off
--------

``signoff run signoff/anthem_mlse.toml -j 15 --record``, the last step of
``make signoff``, took about 700 s (03:48 to 03:59 UTC). **SIGNOFF PASS**:
28 checks passed; frozen, antenna, rebuilt, levels, faults and record were
not applicable (``runs/reports/release11_signoff_recorded.txt``; worst paths
in ``runs/reports/release11_worst_paths.txt``). ``runs/signoff.csv`` holds
its figures.

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +123.1
     - +28.5
   * - func
     - TT
     - +213.8
     - +15.4
   * - func
     - FF
     - +264.1
     - +5.0
   * - shift
     - SS
     - +4602.8
     - +28.5
   * - shift
     - TT
     - +4694.6
     - +15.4
   * - shift
     - FF
     - +4736.5
     - +5.0

Setup's worst path at SS runs from ``scan_in[7]`` to
``u_lms/slot_update_even[4]`` SI, a port-fed scan input that the hold ECO
guards for setup. Hold's worst path at FF is ``u_frm/cfg_tap[127]`` to
``u_lms/bank[255]`` D, a ``clk_core``-to-``clk_div4`` crossing, in both modes.

Other figures of the run: 45,718 timed endpoints, 4 exceptions with 0
excepted endpoints; clock pin slew 37.7 ps at TT; power 42.07 mW on the
workload at TT (SRAMs 22.15, combinational 7.44, sequential 6.83, clock
5.66, leakage 1.23); static IR drop 0.54% (3.79 mV, VSS; VDD 0.49%); DRC 0
in 58 of 288 windows; LVS 7 of 7; 378,191 um of wire and 782,499 vias, 0
router violations; 55.6% utilization; mutants 27 of 30 (90%) and 16 of 20
in control (80%); coverage 98.8% of lines and 98.4% of branches; latency
1,088 cycles and 1,000 samples per 1,000 cycles on the bench; 24 of 24
gate-level runs on the synthesized and final netlists; ``rtl`` 7 of 7 items
(11,521 of 11,565 registers proved, 44 compare points on 64 random runs of
20,000 cycles with 0 differences); ``equiv`` 6 of 6.

The project's measures in the same ``make signoff``: utilization 53.5% and
SLVT 6.6% at placement pass; the cell count fails, 74,391 placed instances
against 50,000 (``cell_count`` in ``signoff/pending``), so ``make signoff``
ended with an error after the sign-off run, as its recipe says.

Hand-off and release run
------------------------

``signoff run signoff/anthem_mlse.toml --release --out build/signoff_release
-j 10`` in the release checkout, after ``make signoff`` (04:02:06 to
04:15:39 UTC, 813 s), reads **SIGNOFF PASS**: 29 checks, the record against
``runs/signoff.csv`` among them
(``runs/reports/release11_signoff_release.txt``).

``make -j2 handoff`` first ran at ``0915747`` beside it (04:00:02 to
04:04:16 UTC) and stopped in ``flow/handoff/merge_model.py``: the pin
capacitance of ``w_data[5]`` read 2.8779 fF in the nominal SS model and
2.8780 fF in the derated one, and the merge stopped on any difference
outside the constraint tables. Commit ``98f5e96`` accepts capacitances
within 0.001 fF and keeps the nominal value; it changes that script and its
tests only. The checkout was brought to ``98f5e96`` and ``make -j2 handoff``
ran again (04:23:31 to 04:27:49 UTC) on the same database. It passed every
check: pins, ports and labels agree in LEF, netlist, Liberty and GDS (8 of
8 checks; 77 GDS pin shapes; outline 230.04 x 116.1 um); each stand-alone
SDC loads on the final netlist with no warning; the parasitics annotate
every driver with a load (16 drivers without one); the Liberty models' port
slacks lie within +6.8 ps (SS, ``rst_n`` setup) and -2.0 ps (FF, ``w_cfg``
setup) of the flat timing of the database, against a tolerance of 10 ps
(``runs/reports/release11_handoff_checks.txt``; the manifest with each
view's hash in ``runs/reports/release11_handoff_manifest.txt``). The SS
merge kept one nominal capacitance within the tolerance, the FF merge none.


After the sign-off run, ``make layout_image`` in the release checkout called
ORFS's ``finish``, whose merge rule depends on a phony target and so streams
``6_final.gds`` again on every call. The new file had another SHA-256 than
the one sign-off judged (header dates). The judged file was copied back from
the hand-off folder, which had taken it before the merge (SHA-256
``ae0095bd29b1``, as in sign-off's report), and the release run that had
started beside it was stopped after 2 minutes and started again on the
judged file.


Run ``release-1.1-check``
-------------------------

A second ``make signoff`` on a clean clone of ``main`` at ``98f5e96``, the
release commit, ran from 04:07:52 to 05:57:11 UTC on 2026-12-22 (``build/``
under ``/var/cache``), beside the hand-off build and the release run for its
first 20 minutes. Its synthesized netlist, placed, tree and routed databases
and the first routed ECO record have the same SHA-256 as run
``release-1.1``'s; its final ``6_final.def`` and ``6_final.v`` too, while
``6_final.odb`` differs in its bytes. Its project clock and clock-gating
reports at every corner and its cell-count measure equal run
``release-1.1``'s line for line, and its scan flush passes. Its recorded
sign-off run reads **SIGNOFF PASS**, 28 checks, and its 93 figures equal run
``release-1.1``'s except ``rtl_simulation_s``, a wall time
(``runs/reports/release11_check_signoff_recorded.txt``). Release 1.1's
figures therefore hold for the release commit as built by one ``make
signoff``.
