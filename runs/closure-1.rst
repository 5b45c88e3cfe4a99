Closure pass 1: planned clock trees, hold at its cause, routed hold ECO
=======================================================================

Run ``closure-1`` rebuilt the design from synthesis with the flow of this
pass: scan-enable fanout tree and ``scan_out`` buffers at placement, the clock
trees of ``flow/clock_trees.tcl``, scan chains reordered by clock leaf, the
hold ECO with a scan-input margin of 10 ps, routing, a hold ECO on the routed
database and the full sign-off run. Each stage ran from ``make`` in one
checkout; the stages ran at the commits named below, and no later commit
changes a stage's inputs. RTL at ``f17affe`` (assertion guards only: the
synthesized netlist has 116,623 cells against 116,633 in run ``full-pass``,
a difference in how Yosys orders the modules' logic).

Placement
---------

``make place`` (8 threads). ``repair_design`` now sees ``scan_en`` free
(``flow/hooks/pre_resize.tcl``) and builds its fanout tree: "Inserted 225
buffers in 6 nets". The eight ``scan_out`` ports get their buffers
("post_global_place: 8 output ports buffered"). Global placement took
9.0 min, resizing 2.1 min and legalization 2.3 min.

Clock trees
-----------

The trees of run ``full-pass`` spent about 225 ps before the first tree
buffer at SS: the test-clock select (AO22x2) drove 31 fF of wire and four
root gates with 261 ps of slew, and the ICGx4 after it took 94 ps. The core
root carried two matching BUFx12 and the div2 root a delay buffer, and six to
seven BUFx12 levels of fanout 2 to 4 sat above the leaves. Those causes were
confirmed on the first pass's paths (``runs/reports/full_pass_worst_paths.txt``).

``flow/clock_trees.tcl`` now builds the structure and budget of the
specification (Clocks, Clock trees): a two-BUFx24 trunk from the select to the
three root gates at the centre, then four stages below each root gate, with
unit gates in the place of a stage buffer and a leaf at each SRAM clock pin.
Clock cells are SLVT.

A first build on this placement (commit ``2e78553``) met insertion and
skew for ``clk_core`` and ``clk_div4`` at the tree, and missed skew for
``clk_div2`` (100.2 ps). The balance step of commit ``bac23e9`` delays every
leaf more than 50 ps ahead of its tree's latest leaf, with 612 BUFx4 SLVT,
and the tree was built again.

.. list-table:: Trees at CTS, SS, placement estimate with M5 clock wires (ps)
   :header-rows: 1

   * - Clock
     - ``full-pass`` mean / max / skew
     - ``closure-1`` unbalanced
     - ``closure-1`` balanced
   * - ``clk_core``
     - 547.4 / 580.3 / 87.8
     - 314.4 / 346.8 / 62.5
     - 315.7 / 346.8 / 50.2
   * - ``clk_div2``
     - 529.4 / 631.8 / 127.8
     - 335.7 / 389.8 / 100.2
     - 355.3 / 389.8 / 52.2
   * - ``clk_div4``
     - 557.6 / 591.1 / 89.5
     - 334.7 / 375.0 / 78.3
     - 346.4 / 375.0 / 50.8

Crossing register pairs lie within -44.4 to +64.6 ps at SS
(``runs/reports/closure1_cts_clocks_ss.txt``; TT and FF beside it).

Scan chains and hold
--------------------

``flow/scan_reorder.tcl`` orders each chain after the tree, latest leaf
first, in bands of 5 ps: 9,992 hops stay on one leaf, 673 run to an earlier
leaf and 585 to a later one within a band. SI endpoints under 20 ps of hold
slack at FF went from 9,262 to 8,609; most of those are hops on one leaf with
about 16 ps of slack, which the hold ECO now takes at a 10 ps margin. The SI
wire (HPWL) grew from 66,505 to 77,434 um.

The flow's constraints left ``scan_en`` free for hold. With its fanout tree
in place, the hold ECO at SS found SE pins under the margin (a path that
neither sign-off mode times, since both hold ``scan_en`` constant) and
stopped on the infinite setup slack of those pins. The flow SDC now drops
hold from ``scan_en`` (``bac23e9``).

.. list-table:: Hold buffers by the pin their chain ends at (``flow/hold_buffer_classes.tcl`` on ``4_cts.odb``)
   :header-rows: 1

   * - Class
     - ``full-pass``
     - ``closure-1``
   * - Scan inputs
     - 15,191
     - 576
   * - Register data inputs
     - 1,667
     - 2,042
   * - SRAM inputs
     - 1,126
     - 999
   * - Total
     - 17,984
     - 3,617

The SRAM inputs need about 50 ps of hold at every corner in the kit's
model, so their buffers stay.

Global route
------------

ORFS ``do-5_1_grt`` on 12 threads: 11.2 min (pin access 8.6 min), 3.0 GB
peak, no overflow, 689,754 um (full-pass: 709,333 um).

Timing on the global routes (``estimate_parasitics -global_routing``, func
constraints, one corner a session): setup +61.0 ps at SS and +216.4 ps at FF.
Hold misses at SS down to -51.7 ps and at FF down to -37.3 ps, on scan-input
hops from the ``scan_in`` ports into the divided trees (the chain starts on
its latest leaf, about 40 ps after the core tree's mean that the port budget
counts from) and on ``rst_n`` into the clock source registers (-7 ps at SS,
-8.5 ps at FF). The routed hold ECO takes these.

Detailed route
--------------

ORFS ``do-5_2_route`` on 12 threads: 43.6 min, 16.6 GB peak (run
``full-pass``: 174 min and 36 GB). Violations by iteration: 21,245, 1,716,
876, 49, 23, 20, 20, 0. 511,320 um of wire and 1,088,307 vias. ORFS's
antenna check after routing found 0 net and 0 pin violations and took
seconds: the scan-enable net that stalled it in run ``full-pass`` now has a
fanout tree. Fill cells took 0.6 min.

Routed hold ECO
---------------

``make finish`` ran ORFS's finish on 12 threads and then the routed hold
ECO (``flow/eco_route_hold.tcl``, commit ``82eb033``). Its measure step timed
``6_final.odb`` with the final report's parasitics, one mode and corner a
session (8 threads, about 2.5 min each):

.. list-table:: Endpoints under 5 ps of hold slack on the routed database
   :header-rows: 1

   * - Mode, corner
     - Worst hold slack (ps)
     - Endpoints under 5 ps
   * - func, FF
     - -13.3
     - 12
   * - func, SS
     - -17.4
     - 4
   * - shift, FF
     - +14.8
     - 0
   * - shift, SS
     - no miss
     - 0

The misses are scan inputs: the first flop of chains 2 and 4 (from the
``scan_in`` ports into the div2 tree) and two hops inside ``u_vit_b``'s input
buffer. ``rst_n`` into the clock source registers no longer misses: the
source chain now aims 40 ps under the core tree's mean at the tree. The
repair step put 14 BUFx2 in front of 12 pins, none cut short by setup.

The repair stopped twice, and each fault was fixed in the script:

- A chain of two buffers listed the first buffer's new net, which had no
  wire, among the nets whose wires are destroyed before routing:
  ``odb::dbWire_destroy`` crashed on it (fixed in commit ``2601466``).
- The first repair worked on ``6_1_fill.odb``: it removed the fill cells,
  placed and routed the buffers (detailed route 14 min, 0 violations after 4
  iterations), and put the fill back. ``filler_placement`` had not finished
  after 20 minutes, inside ``dbInst::create`` (seen with gdb), in that
  session, in a new session, and with a fill prefix of its own. ORFS's fill
  step, on a database that never had fill cells, takes 37 s. The repair now
  edits ``5_2_route.odb``, the routed database before fill, and ORFS fills,
  copies and finishes again after it (commit ``51edc53``).

The measure records were kept. The repair on ``5_2_route.odb``, ORFS's
fill, copy and finish steps and the renaming step then ran by the recipe of
``make finish``, started by hand from the records rather than measured again.

Final database
--------------

After the routed ECO and ORFS's fill and finish: 118,893 instances (118,885
standard cells and 8 SRAMs; ``scripts/count_cells.py``), 55.2% utilization,
8.0% SLVT, 3,631 hold buffers (scan 587, data 2,045, SRAM 999). The renaming
step found nothing to rename: port buffers are now named without brackets.

.. list-table:: Clock report on ``6_final.odb`` with ``6_final.spef`` (``runs/reports/closure1_final_clocks_*.txt``; ps)
   :header-rows: 1

   * - Corner
     - ``clk_core`` mean / max / skew
     - ``clk_div2``
     - ``clk_div4``
     - Crossing pairs
   * - SS
     - 304.3 / 330.0 / 42.1
     - 347.5 / 392.4 / 77.0
     - 336.5 / 353.3 / 46.0
     - -54.2 to +70.9
   * - TT
     - 245.6 / 264.2 / 33.6
     - 277.9 / 325.4 / 70.2
     - 273.1 / 292.9 / 42.8
     - -41.7 to +51.2
   * - FF
     - 215.2 / 233.5 / 32.9
     - 241.3 / 291.6 / 70.5
     - 240.5 / 263.4 / 42.8
     - -34.7 to +40.1

The extracted tree reads 11 ps (mean) to 17 ps (max) under the placement
estimate for ``clk_core``; ``clk_div2``'s skew rose from 52.2 to 77.0 ps.

The scan flush on the final netlist (``scripts/scan_flush.sh``, 3 threads)
shifts 1,988 cycles with 0 errors; with the scan inputs of
``u_ffe/coefficient[0][176]`` and ``u_vit_a/u_bm/energy[0][159]`` swapped it
fails with 530 errors. The bench needed a model of ``ICGx4_ASAP7_75t_SL``.

Sign-off
--------

``signoff run signoff/anthem_mlse.toml -j 15 --record``, 1,351 s
(``runs/reports/closure1_signoff_recorded.txt``; worst paths in
``runs/reports/closure1_worst_paths.txt``). SIGNOFF FAIL: 25 checks pass;
``clocks`` and ``electrical`` failed on pending rows of run ``full-pass``
under which nothing fails any more (clock slew at TT, ``scan_out`` buffers);
``slack`` is open.

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +83.6
     - -2.7 (1 endpoint)
   * - func
     - TT
     - +184.3
     - -12.0 (1)
   * - func
     - FF
     - +239.7
     - -21.9 (1)
   * - shift
     - SS
     - +4561.5
     - +23.6
   * - shift
     - TT
     - +4669.1
     - +7.8
   * - shift
     - FF
     - +4723.3
     - -4.0 (1)

The one hold miss is ``scan_in[3]`` to ``u_vit_b/u_buffer/pair_store[53][16]``
SI, the first flop of chain 3. Setup's worst path runs from ``scan_in[7]`` to
``u_lms/u_grad/gradient[78]`` SI through hold buffers. Power 47.06 mW on the
workload at TT, IR drop 0.59% (4.13 mV), DRC 0 in 73 of 364 windows, LVS 7 of
7, clock slew 58.8 ps at TT, 511,343 um of wire.

Electrical: 52 pins over the 320 ps slew limit at SS in both modes, worst
441.9 ps at ``u_lms/u_front/stage_window_step[3]`` SI. They are QN nets that
drive their functional loads and, since the reorder, a distant SI
(``u_vit_a``/``u_vit_b`` ACS, ``u_out`` port registers). The scan-enable
net's 11,435 SE pins, which failed in run ``full-pass``, pass.

``signoff/pending`` was then brought up to date: the two rows under which
nothing fails were removed, and the slew, hold and cell-count rows give this
run's figures. ``signoff run ... --only lock,clocks,electrical,slack``
(``build/signoff/closure1_pending``) reads clocks PASS, electrical and slack OPEN, lock PASS; the other checks stand from the recorded run
(``runs/reports/closure1_signoff_open.txt``).

What failed or went unchecked
-----------------------------

- The hold miss above and the slew of 52 nets. Both come from the scan
  order after the tree: the chain starts on its latest leaf, whatever its
  distance to the port, and no ``repair_design`` follows the reorder. The
  next pass runs ``repair_design`` after the reorder and starts each chain on
  a leaf near its port.
- The routed ECO's measure and sign-off differ by about 30 ps on that port
  hop; the cause is not yet read.
- The stages ran at several commits, and the ECO repair was started from
  its records by hand after the script was fixed. ``make signoff`` from a
  clean checkout has not been run on this flow.
- The hand-off views were not built from this database.
