ANTHEM-MLSE release 1.1
=======================

Release 1.1 is commit ``98f5e96`` on ``main``; the repository holds no tag.
It recovers area from release 1.0 (commit ``08ec34c``) without a change at
the ports, in the function, in the fixed latency of 1,088 core cycles or in
the throughput of one sample per core cycle, shrinks the outline with it,
and is signed off again. The locked testbench and vectors are release 1.0's.
The area plan, its review and what it reaches are in the microarchitecture
(Area plan for release 1.1) and the design review (AR-1 to AR-10).

.. figure:: images/release11_final_small.png

   Final layout of run ``release-1.1`` (230.0 x 116.1 um die). Magenta:
   adaptation (``u_lms``). Green: FFE. Red: history. Blue: post-filter.
   Yellow and cyan: decoders A and B. Dark green: output. The eight SRAMs
   stand in pairs: three pairs on the north edge, decoder B's pair on the
   south edge.

The run
-------

Every figure of this release comes from run ``release-1.1``
(``runs/release-1.1.rst``): ``make signoff`` on a clean clone of ``main`` at
``0915747``, then ``signoff run signoff/anthem_mlse.toml --release`` on its
database in the same checkout, then ``make -j2 handoff`` there after the
checkout was brought to ``98f5e96``. The first hand-off build at
``0915747`` stopped in ``flow/handoff/merge_model.py``: one pin capacitance
of the SS models read 2.8779 fF nominal and 2.8780 fF derated, and the merge
took any difference outside the constraint tables for a fault. Commit
``98f5e96`` accepts capacitances within 0.001 fF and changes nothing else
but that script's tests; no stage of ``make signoff`` uses the script.
A second ``make signoff``, on a clean clone of
``98f5e96`` (run ``release-1.1-check``), built the same final DEF and
netlist and read SIGNOFF PASS with every sign-off figure equal to run
``release-1.1``'s but the RTL simulation's wall time
(``runs/release-1.1.rst``). Commits after ``98f5e96`` change records and documents only.

.. list-table:: Verdicts
   :header-rows: 1

   * - Run
     - Verdict
     - Record
   * - ``signoff run signoff/anthem_mlse.toml -j 15 --record`` (last step
       of ``make signoff``)
     - SIGNOFF PASS, 28 checks
     - ``runs/reports/release11_signoff_recorded.txt``
   * - ``signoff run signoff/anthem_mlse.toml --release``
     - SIGNOFF PASS, 29 checks, the record among them (813 s on 10 threads)
     - ``runs/reports/release11_signoff_release.txt``
   * - ``make -j2 handoff``
     - every check passes: pins (8 of 8), SDC of both modes at SS and FF, parasitics at SS and FF, models at SS and FF (largest model less flat +6.8 ps at SS, -2.0 ps at FF, tolerance 10 ps); at ``98f5e96``, 4 min 18 s
     - ``runs/reports/release11_handoff_checks.txt``
   * - ``make reset_x_final`` (in ``make signoff``)
     - RESET_X_SIM PASS: the final netlist with ``rst_n`` low from time 0 for
       8 cycles, func and shift
     - ``runs/reports/release11_reset_x_final.txt``
   * - project clock report at SS, TT and FF (in ``make signoff``)
     - every sink within 350 ps (``clk_core``) and 420 ps (divided), skew
       within 80 ps in each clock and at every crossing pair
     - ``runs/reports/release11_final_clocks_*.txt``
   * - ``make signoff``
     - ends with an error after its sign-off run: the project's cell-count
       measure fails (74,391 placed instances against 50,000)
     - ``runs/release-1.1.rst``

What changed from release 1.0
-----------------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Change
     - Where
   * - Synthesis
     - the slow units (decoders, gradient, bank update, statistics) mapped
       by ABC's ``&nf`` at their own period; the decoders' submodules
       flattened
     - ``flow/synth.tcl``, ``flow/abc_area_nf.script`` (rows F1, F2)
   * - Decoders
     - shift-register reversal banks, 17-bit path metrics with a modulo
       compare, copies of the first metric
     - ``rtl/anthem_vit*.sv`` (rows V1 to V3)
   * - Adaptation
     - Booth gradient and post-filter sign term, per-tap bank enables, the
       bank update in its own unit, a 4-entry error ring
     - ``rtl/anthem_lms*.sv`` (rows L1 to L5)
   * - Clock unit
     - the divider held at 0 from the fifth consecutive low sample of
       ``rst_n``; a power-up reset of 8 cycles defines it (design review
       DR-12)
     - ``rtl/anthem_clk.sv`` (row K1); specification, Reset
   * - Outline
     - 230.04 x 116.10 um from the new cell area at 54%; each SRAM's M4 pins
       on tracks
     - ``flow/floorplan.py``; microarchitecture, Outline of release 1.1
   * - Clock trees and hold
     - an alignment step for ``clk_core``'s tree toward the divided trees'
       mean, which takes back a buffer that brings the latest sink over
       350 ps (in run ``release-1.1`` it took back its only buffer); the
       hold ECO's port reference read after the estimate, port-driven scan
       inputs guarded for setup, a data margin of 10 ps
     - ``flow/clock_trees.tcl``, ``flow/eco_hold.tcl``, ``Makefile``;
       microarchitecture, Hold and clock cells in release 1.1
   * - Register names
     - the RTL's arrays collected and mapped to registers before synthesis
       optimizes memories, so that each register keeps its word's name and
       bit (sign-off's ``rtl`` check matches by them)
     - ``flow/synth.tcl``; microarchitecture, Register arrays at synthesis

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are from run ``release-1.0`` (``runs/release-1.0.rst``),
release 1.1's from run ``release-1.1``. Instances are standard cells by unit
in the final database (``scripts/count_by_unit.py``; taps, fill and decaps
apart); a unit's row holds its hold and clock cells, and the SRAM row the
cells that serve the SRAM pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``u_vit_a``
     - 32,294
     - 19,762
   * - ``u_vit_b``
     - 32,306
     - 19,565
   * - ``u_lms``
     - 33,803
     - 20,220
   * - ``u_ffe``
     - 11,848
     - 11,405
   * - ``u_out``
     - 2,181
     - 2,160
   * - ``u_hist``
     - 1,965
     - 1,637
   * - ``u_pf``
     - 1,816
     - 1,775
   * - ``u_frm``
     - 1,504
     - 1,492
   * - ``u_clk``
     - 90
     - 96
   * - SRAM pins (hold and clock cells)
     - 1,180
     - 687
   * - Standard cells, final
     - 118,987
     - 78,799 (-33.8%)
   * - Instances, final (with 8 SRAMs)
     - 118,995
     - 78,807
   * - Standard cells, synthesized
     - 116,623
     - 77,083
   * - Die
     - 259.2 x 130.68 um, 33,872 um2
     - 230.04 x 116.10 um, 26,708 um2 (-21.1%)
   * - 64 copies on the chip
     - 2.17 mm2
     - 1.71 mm2
   * - Utilization at placement, final
     - 53.3%, 55.3%
     - 53.5%, 55.6%
   * - Power on the workload at TT
     - 47.09 mW
     - 42.07 mW
   * - Setup WNS, func, SS / TT / FF
     - +84.2 / +183.6 / +239.2 ps
     - +123.1 / +213.8 / +264.1 ps
   * - Setup WNS, shift, SS
     - +4,560.8 ps
     - +4,602.8 ps
   * - Hold, worst, SS / TT / FF (both modes)
     - +22.7 / +11.8 / +5.6 ps
     - +28.5 / +15.4 / +5.0 ps
   * - Hold buffers, final (scan from a port, scan, data, SRAM)
     - 3,657 (49, 544, 2,047, 1,017)
     - 2,931 (35, 576, 1,800, 520)
   * - Clock cells: tree buffers (balance buffers among them), clock gates
     - 2,018: 1,845 (612), 173
     - 1,630: 1,434 (260), 196
   * - Insertion at SS, mean / max: ``clk_core``, ``clk_div2``, ``clk_div4``
     - 302.5 / 328.0, 346.3 / 389.1, 333.8 / 351.3 ps
     - 285.8 / 302.8, 321.8 / 350.1, 327.1 / 350.8 ps
   * - Skew at SS within the clocks; crossing pairs
     - 41.8, 75.8, 46.9 ps; -51.0 to +70.4 ps
     - 43.2, 46.9, 49.6 ps; -49.9 to +60.2 ps
   * - SLVT share, final
     - 8.0%
     - 8.3%
   * - Static IR drop
     - 0.58%
     - 0.54%
   * - Wire
     - 512,184 um
     - 378,191 um
   * - Mutants, all / control
     - 26 of 30 / 17 of 20
     - 27 of 30 / 16 of 20
   * - Run time
     - flow 3 h 2 min with a second run beside it, then about 1 h of
       reports and sign-off (1,436 s), over two commits
     - 1 h 44 min for the whole ``make signoff`` at one commit, sign-off
       about 700 s

The run times come from two machines of the same kind (15 cores): the
machine of release 1.0 was replaced before run ``release-1.1``, and detailed
routing took 49.5 min there for 118,987 cells and 15.4 min here for
78,799, so the two times do not compare the designs alone.

Closed
------

Closed in run ``release-1.1``, each against its sign-off run or the
project's report: setup and hold in both modes at every corner, slew and
capacitance, insertion and skew of all three trees and at every crossing
pair (DR-5), clock slew, DRC, LVS, IR drop, equivalence to the synthesized
netlist and to the RTL, crossings, mutants, coverage, both outline goals
(the locked 34,000 um2 and this release's 27,000 um2), and the four-state
reset from power-up (DR-12). Hold buffers fell from 3,657 to 2,931 (scan
inputs 611, data 1,800, SRAM inputs 520; ``flow/hold_buffer_classes.tcl``)
and balance buffers from 612 to 260. The scan flush on the final netlist
passes (1,979 cycles, 0 errors).

Other figures of the run: 53.6% utilization at the floorplan
(``flow/floorplan.py``), signals routed on M2 to M7 (sign-off ``routing``),
and the clock-gating slack of the final database
(``flow/clock_gating_report.tcl``,
``runs/reports/release11_clock_gating_ss.txt``, ``_ff.txt``). The gates
whose enable crosses clocks keep at least +322.1 ps of setup at SS and
+57.9 ps of hold at FF; over all 196 gates the worst are +218.3 ps and
+41.8 ps.

Open misses
-----------

- Instances: 78,807 against the plan of about 50,000 (the requirements'
  opening); 118,995 in release 1.0. The area plan reaches about 78,600
  synthesized cells within the requirements' architecture (23 taps, two
  half-rate decoders, quarter-rate adaptation), and the release has 77,083.
  Listed in ``signoff/pending`` (``cell_count``) and in the README. The
  project's cell-count measure fails on it, so ``make signoff`` ends with an
  error after its sign-off run, which passes.

Weaknesses found in the run, with no check failing on them:

- ``clk_core``'s tree has no alignment buffer: the only one the step added
  took the latest sink to 350.4 ps on the SS estimate and was taken back.
  ``clk_core`` runs 36.0 to 41.2 ps ahead of the divided means at SS on the
  extracted database, and the routed ECO added 204 hold buffers, most on
  ``clk_core``-to-divided crossings into ``u_lms``. Hold at FF is +5.0 ps in
  both modes, at the ECO's margin.
- Every call of ORFS's ``finish`` streams ``6_final.gds`` again, with new
  header dates; a target run after the sign-off run (``make layout_image``
  in run ``release-1.1``) so changes the signed-off file's hash. The judged
  file was restored from the hand-off copy.
- Surviving mutants: 3 of 30 and 4 of 20 in control (sign-off ``mutants``);
  the bars pass, and no new vector pair was written for them.
- The ``rtl`` check is not a full proof: 44 of 34,756 compare points in
  ``u_lms/u_grad`` rest on 64 random runs of 20,000 cycles (0 differences).
  Release 1.0's sign-off passed ``rtl`` with the synthesis order that failed
  on the first complete run of ``1736cab``; why was not examined.
- Round 3 of the routed ECO found one endpoint 0.003 ps under its margin,
  added nothing, and still ran its detailed route, fill and final report
  (about 9 min).

Release 1.1.1
-------------

Release 1.1.1 is commit ``24d23b5``. It changes tests, scripts and
documents; ``rtl/*.sv`` is as at ``98f5e96``. Run ``release-1.1.1``
(``runs/release-1.1.1.rst``) built it with ``make signoff`` on a clean clone
in 1 h 23 min and read **SIGNOFF PASS** (27 checks). Its final netlist and
DEF equal release 1.1's, and every sign-off figure in ``runs/signoff.csv``
is the same. Its database is the start of the ECO of release 1.2.

What 1.1.1 adds:

- Mid-traffic resets. Twelve resets of 5, 6 and 12 or 100 cycles, each at
  the four divider phases, in six of the twelve bench runs. Each is
  followed by a packet word or sample in the first cycle after the reset
  and by compared blocks. The bench checks the divider's hold from the
  fifth low sample and the release edge, as the specification (Reset) gives
  them. The model compares the outputs from the fourth cycle of every
  reset on. AR-5 is closed (``doc/design_review.rst``).
- Back-to-back blocks at divider phase 2 with an applied update (AR-3
  closed), and at phase 1.
- A ``fail_flag`` case in which block 3 fails by one error under its own
  ``err_limit``: it catches survivor 109 of release 1.1's mutants. Run
  ``release-1.1.1``: 27 of 30 mutants caught (90%) and 17 of 20 in control
  (85%), with the same draw; 98.8% of lines and 98.4% of branches covered.
  The verification plan (Mutants) gives why no case at the ports catches
  the other six survivors; ``tests/acs_cross_pick.py`` shows that the ACS
  compare of survivor 0 never decides in state 2.
- Signed-off outputs keep their hashes. ``finish`` streams the GDS only when
  it is missing or older than the DEF, and the report targets read a built
  stage as it stands. In run ``release-1.1.1`` the netlists, database, GDS,
  DEF and parasitics kept their sha256 through ``make layout_image`` and
  ``make -j2 handoff`` (``runs/reports/release111_hashes.txt``).
- The flow's shift-mode view (``constraints/anthem_mlse_shift_flow.sdc``)
  leaves the clock gates' SE pins unknown, so the routed hold measure and
  the hand-off's flat timing time all 11,199 registers in shift mode, as
  sign-off does, where release 1.1's flow view clocked 7. In run
  ``release-1.1.1`` it timed 22,863 hold endpoints at SS and FF.
- The microarchitecture (Hold and clock cells in release 1.1) now says that
  ``scan_in[7]`` through ten hold buffers is the worst func setup path
  (+123.1 ps at SS), with its one-period budget.

Hand-off: ``make -j2 handoff`` at ``24d23b5`` passed every check. The LEF,
netlists, Liberty models and func SDC files equal release 1.1's; the shift
SDC files take sign-off's reference arrival (287.3 ps at SS)
(``runs/reports/release111_handoff.txt``).

Open: the instance count (``cell_count`` in ``signoff/pending``), and the
six surviving mutants, which pass the bars. The mid-traffic resets run on
the RTL and in gate-level simulation of both netlists (sign-off
``gatesim``); the first block after the 3-cycle reset is still cut before
its outputs.

CI rehearsals of release 1.1
----------------------------

The figures of this section come from CI rehearsals, not from run
``release-1.1``. ``make ci`` checks its tools first
(``scripts/check_tools.sh ci``), then runs the steps below. Rehearsals of ``.ci/run`` on a clean clone with an
empty HOME (``env -i``) passed at commit ``71793fc`` (release 1.1's RTL and
flow, 26.5 min on the machine of release 1.0) and at ``0915747`` (release
1.1, 17.0 min on the present machine, at ``nice 19`` beside the first 17
minutes of run ``release-1.1``).

.. list-table::
   :header-rows: 1

   * - CI step
     - ``71793fc`` (s)
     - ``0915747`` (s)
   * - sign-off function checks (lock, design, bench, mutants, coverage)
     - 227
     - 195
   * - model and script tests (``make test``)
     - 35
     - 16
   * - four-state reset simulation, RTL (``make reset_x_rtl``)
     - 11
     - 2
   * - its bad-input case (``make reset_x_bad``)
     - 4
     - 4
   * - synthesis, floorplan and global placement (``make place``)
     - 983
     - 588
   * - ``signoff run --early`` on the placed database
     - 150
     - 94
   * - floorplan check
     - 6
     - 5
   * - scan flush on the placed netlist
     - 172
     - 112

The requirements aim at 20 minutes. Synthesis, floorplan and placement set
the time: 9.8 of the 17.0 minutes at ``0915747``. The clones lay beside the
lock folder, so sign-off's lock check compared the locked files (3 of 3).
