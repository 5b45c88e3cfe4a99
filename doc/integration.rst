ANTHEM-MLSE integration notes
=============================

The DSP top places 64 copies of ``anthem_mlse``, 32 per carrier. Each copy
takes its samples from the carrier's distributor on the west edge and sends
its decisions to the reassembly mux on the east edge. This page gives what
the top needs beyond the port list in the interface specification.

Clock and reset
---------------

``clk_core`` enters at mid-height on the west edge and feeds the block's own
clock source select and root gates. You drive it from the DSP clock tree and
balance it to the engines' pins. The block's port budgets count from the mean
arrival of ``clk_core`` at its own registers, so you time the west and east
buses to that arrival (Clock entry gives the figures). Every functional port
is timed against ``clk_core``. The divided clocks reach no port, so the top
needs neither them nor their phase at the boundary.

Reset and the divider phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is synchronous to ``clk_core`` and active low, and it is timed as a
west input with the west budgets. Below, c is the first cycle in which
``rst_n`` is low, r the first cycle in which it is high again, and L = r - c.
One low cycle is a full reset. The ANTHEM-MLSE specification (Reset) is the
reference; this table repeats it for release 1.1's clock unit.

.. list-table::
   :header-rows: 1

   * - Cycle or edge
     - What the block does
   * - edge c + 1
     - samples ``rst_n`` low, asserts the core reset and clears the divider.
       The divided domains take their resets at their next own edges.
   * - edges c + 2 to c + 4
     - the divider counts on
   * - from edge c + 5 (L of 5 or more)
     - the fifth consecutive low sample: the divider is held at 0 on every
       low sample, and no divided edge comes from c + 6 to r + 1
   * - cycles c to c + 3
     - east outputs not specified
   * - from cycle c + 4
     - east outputs 0 until the first decision of a new block
   * - edge r + 17 to r + 20
     - releases the three internal resets together, on the first
       ``clk_div4`` edge at least 16 cycles after edge r + 1: r + 20, r + 19,
       r + 18 and r + 17 for L = 1 to 4, r + 20 for L of 5 or more
   * - cycles before r + 24
     - every west word ignored
   * - cycle r + 24
     - the first west word taken, which may be a sample with ``w_sob``

A reset of 1 to 4 cycles keeps release 1.0's edges: a block whose ``w_sob``
is in cycle t runs at divider phase (t - c - 1) mod 4. A reset of 5 cycles
or more holds the divider; ``clk_div2`` rises again on edge r + 2 and
``clk_div4`` on r + 4, so no divided period is shortened, and a block runs at
phase (t - r) mod 4. The first word taken stays at r + 24 for every length.
A reset that starts before an earlier one's release or cycle r + 24
replaces it: every figure counts from its own c and r.

Latency does not depend on the phase. After every reset each block has
``e_sob`` 1152 cycles after its ``w_sob`` and its last decision 1088 cycles
after its last sample. The testbench's reset run checks this for four resets,
1 to 4 cycles long, at each divider phase, and it reads the phase at the
SRAMs' clock pins after each reset (verification plan, Divider phase after
reset). Sign-off's gate-level simulation repeats that run on the synthesized
and final netlists; in run ``release-1.1`` it passes on both.

Power-up: hold ``rst_n`` low for at least 8 ``clk_core`` cycles from
power-up, with ``test_mode`` at 0 and ``clk_core`` running. The divider
(``u_clk/source_phase``), its record of the last four ``rst_n`` samples
(``u_clk/low_sample_history``) and the core gate's enable register have no
reset and power up at any value; the fifth consecutive low sample defines
the divider whatever it held. A ``rst_n`` that is high on at least one edge
and then low for at least one cycle defines it too. The project's
four-state simulation of the final netlist (``make reset_x_final``) starts
with ``rst_n`` low from time 0 for 8 cycles. In run ``release-1.1`` it passes
in the functional run and in the shift run, 452 s in all
(``runs/reports/release11_reset_x_final.txt``).
Release 1.0's divider cleared only on a low sample that followed a high one,
so it asked for one high sample first.

These source registers run on the selected source clock, which is ``tck``
while ``test_mode`` is 1. After a scan test, set ``test_mode`` to 0 and give
a reset of at least 8 cycles. The source select is a plain multiplexer
without a glitch guard, so change ``test_mode`` while ``clk_core`` and
``tck`` are both low, or reset the block after the change.

In run ``release-1.1`` the hold check of ``rst_n`` at these source registers
and at ``u_clk/div_phase``, the divider's copy on the ``clk_core`` tree,
passes in the functional mode at every corner. The figures below are from
sign-off's slack of each endpoint, which names the start point of the
endpoint's worst path. Where another register starts that path, the slack of
``rst_n``'s own path at the pin was not read; it is no less than the worst
path's, given in brackets. The seven source registers are in no chain, and
each has its ``SI`` tied to its ``D`` net. ``div_phase`` is in a chain, and
``rst_n`` reaches its ``D`` pins only. ``u_clk/core_enable``, the core gate's
enable register, has no path from ``rst_n``: its ``D`` is tied high.

.. list-table:: Hold slack of ``rst_n`` in ps, functional mode, run ``release-1.1``
   :header-rows: 1

   * - Register (pins)
     - SS
     - TT
     - FF
   * - ``u_clk/low_sample_history[0]`` (``SI``; ``D``)
     - +43.5; +47.0
     - +39.3; +44.0
     - +37.7; +38.7
   * - ``u_clk/source_phase[0]`` (``SI``; ``D``)
     - +61.2; +64.5
     - not read (+48.5)
     - not read (+33.9)
   * - ``u_clk/source_phase[1]`` (``SI``; ``D``)
     - +62.3; +65.6
     - +54.0; +55.2
     - not read (+44.5)
   * - ``u_clk/div_phase[0]`` (``D``)
     - not read (+107.2)
     - not read (+51.8)
     - not read (+18.1)
   * - ``u_clk/div_phase[1]`` (``D``)
     - +86.5
     - not read (+46.2)
     - not read (+14.1)

Over all of ``rst_n``'s endpoints the worst hold slack of run ``release-1.1``
is at ``u_clk/cycles_since_reset[4]`` on the ``clk_core`` tree: +38.8 ps at
SS, +18.1 ps at TT and +5.7 ps at FF.

Scan test
---------

Eight scan chains run from ``scan_in`` to ``scan_out``, each within one clock
tree, so no chain needs a lockup latch. The test ports sit on the west edge
with the functional inputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - ``tck``
     - in
     - scan clock of at most 100 MHz, which clocks all three trees while
       ``test_mode`` is 1
   * - ``test_mode``
     - in
     - 1 selects ``tck`` as the source of all three trees, 0 is functional
       mode
   * - ``scan_en``
     - in
     - 1 opens every clock gate and makes every scan flop take ``SI``, 0 is
       functional mode
   * - ``scan_in[7:0]``
     - in
     - bit i feeds chain i
   * - ``scan_out[7:0]``
     - out
     - bit i ends chain i, and reads 0 while ``scan_en`` is 0

.. list-table:: Chains of run ``release-1.4`` (chain plans of the final databases; release 1.1 in brackets)
   :header-rows: 1

   * - Chains
     - Tree
     - Flops per chain, frozen database
     - Flops per chain, ECO 1 and ECO 2
     - Flops in the tree, frozen database
   * - 0, 1
     - ``clk_core``
     - 1188, 1188 (1166)
     - 1193, 1188
     - 2,376 (2,332)
   * - 2 to 5
     - ``clk_div2``
     - 1735 (1722)
     - 1735
     - 6,940 (6,888)
   * - 6, 7
     - ``clk_div4``
     - 990, 989 (982)
     - 990, 989
     - 1,979 (1,964)

The chains of release 1.3 hold the 111 spare flops (44 ``clk_core``, 52
``clk_div2``, 15 ``clk_div4``) beside the design's; ECO 1 adds its five
``record`` flops to chain 0, and ECO 2 uses five spare flops where they
stand, so its chains are ECO 1's.

``flow/scan_stitch.tcl`` stitches the chains after global placement. It gives
each tree one chain and each further chain to the tree whose chains are
longest, cuts a tree's flops into chains whose lengths differ by at most one,
and numbers the chains in the order ``clk_core``, ``clk_div2``, ``clk_div4``.
``flow/scan_reorder.tcl`` orders each chain again after the clock tree, from
its latest clock leaf to its earliest, to ease hold on the scan paths. It
keeps each chain's flops, length, tree and ports. Chain count, tree and
length therefore follow from the flop count of each tree, which the RTL and
its synthesis set. Run ``release-1.0``, like runs ``full-pass`` and
``closure-1``, had 2,370, 6,924 and 1,964 flops in the three trees and
chains of 1185, 1731 and 982 flops; run ``release-1.1`` has the figures of
the table. The order within a chain changes with every placement. Take it
from the delivered netlist, in which each ``QN`` drives the next ``SI``. The
flow also writes a chain plan, ``scan_chains.json``, beside the final
database with each chain's length, tree and first and last flop. The
hand-off folder holds no chain file. In run ``release-1.1`` the seven
registers of the clock source select (``u_clk/core_enable``,
``u_clk/low_sample_history[3:0]`` and ``u_clk/source_phase[1:0]``) sit ahead
of the root gates and are in no chain.

The scan flop (``SDFHx1``) has a ``QN`` output only, and each ``QN`` feeds the
next ``SI``, so the data inverts at every stage. A bit driven on ``scan_in``
comes out of ``scan_out`` L ``tck`` cycles later for a chain of L flops,
inverted when L is odd. Every chain of run ``release-1.1`` has an even length,
so every chain returns the shifted pattern as shifted. In run
``release-1.0`` chains 0 to 5, of odd length, returned it inverted. Counting
positions from 1
at ``scan_in``, the flop at position k loads the shifted bit inverted when k
is even, and its value comes out inverted when L - k is even. ``scan_out`` is
the AND of the last flop's ``QN`` with ``scan_en``, so it reads 0 while
``scan_en`` is 0.

To shift:

1. Set ``test_mode`` to 1. ``tck`` then clocks all three trees through the
   source select, and ``clk_core`` is not used.
2. Set ``scan_en`` to 1. Every clock gate opens, so all three trees see every
   ``tck`` edge, and every scan flop takes ``SI``.
3. Hold ``rst_n`` high and pulse ``tck`` at up to 100 MHz. Each rising edge
   moves every chain by one flop. Drive ``scan_in`` and sample ``scan_out`` at
   the falling edge of ``tck``.

The shift-mode constraints leave 5 ns of each 10 ns ``tck`` period outside
the block at every port, counted from the mean ``tck`` arrival at the block's
registers. ``scan_in`` may therefore change up to 5 ns after a rising edge,
and ``scan_out`` is valid 5 ns before the next one. Driving and sampling at
the falling edge meets both. Run ``release-1.1`` met setup in shift mode at
every corner, with +4,602.8 ps at SS. Its chain flush on the final netlist
(``make scan_flush_final``) passes on all eight chains with the lengths
above and no inverted chain (1,979 cycles shifted, 0 errors, SCAN FLUSH
PASS). The flush's failure with the ``SI`` of two flops swapped was shown on
run ``full-pass``'s netlist (536 errors) and was not repeated on run
``release-1.0`` or ``release-1.1``.

Capture is not covered by sign-off. Its two modes are the functional one,
with ``test_mode`` and ``scan_en`` at 0, and shift, with both at 1. No mode
times a capture cycle (``test_mode`` at 1, ``scan_en`` at 0, the divided
gates following the divider on ``tck`` edges), and neither times a change of
``scan_en``, which both hold constant. A capture pattern therefore runs on
paths that sign-off has not checked, and the time that ``scan_en`` takes to
settle at its loads is not known from sign-off.

``scan_en`` drives 11,387 ``SE`` pins, those of 11,191 scan flops and 196
clock gates, and the eight ``scan_out`` gates (run ``release-1.1``, final
netlist). ``flow/hooks/pre_resize.tcl`` lifts the functional mode's case on
``scan_en`` before ``repair_design``, so that the placement repair builds its
fanout tree. In run ``release-1.1`` the placement log reads "Inserted 221
buffers in 6 nets". A read of that run's final netlist (``6_final.v``) finds
212 buffers below the port on the ``scan_en`` net, the port buffer included,
up to 24 buffers between the port and an ``SE`` pin, the port buffer among
them, and at most 79 loads on one net. Sign-off's slew check of run
``release-1.1`` finds no pin over the 320 ps limit in either mode at any
corner; the slew at the ``SE`` pins was not read on its own.
``flow/hooks/post_global_place.tcl`` puts a BUFx2 between each ``scan_out``
AND gate and its port. In run ``release-1.1`` each of the eight ports is
driven by its BUFx2, and sign-off finds 0 ports that meet logic without a
buffer.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no power switch. Both
pins are on M7 and cover the whole block (``6_final.def`` and abstract LEF of
run ``release-1.1``, which hold the same pin shapes):

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - Layer
     - Shapes
   * - ``VDD``
     - power
     - M7
     - 21 vertical stripes, 0.544 um wide, y 1.071 to 115.029 um, centres at
       x 3.72 to 219.72 um every 10.8 um
   * - ``VSS``
     - ground
     - M7
     - 21 vertical stripes, 0.544 um wide, y 1.071 to 115.137 um, centres at
       x 3.08 to 219.08 um every 10.8 um

``flow/hooks/pdn.tcl`` builds the grid below. The shape counts are those of
``6_final.def`` of run ``release-1.1``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Shapes per net
   * - M1, M2
     - rails along the cell rows
     - 0.018
     - 0.54
     - one rail on each row edge (211 VDD and 212 VSS), broken at the SRAMs
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 43
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 21 VDD, 22 VSS
   * - M7
     - vertical, the pins
     - 0.544
     - 10.8
     - 21

Vias join M1 to M2, M2 to M5 through stacks on M3 and M4, M5 to M6, and M6 to
M7, where the V6 cuts sit at a 0.078 um pitch to meet the rules' spacing. The
SRAMs' M4 supply rails connect to the M5 straps that cross each macro.

The block routes on M1 to M7 and leaves M8 and M9 to you. Run your M8 straps
across the block and drop V7 vias onto the M7 stripes. Every stripe spans the
block's height, so each M8 strap that crosses the block meets all 21 stripes
of each rail.

Sign-off's IR check of run ``release-1.1`` solved the static drop of each rail
at the workload's power at TT (0.7 V, functional mode), with each rail fed at
its 21 M7 pin shapes. The requirements count each SRAM at 1.2 mW. The locked
limits give sign-off that figure (``[power] macro_mw``), and sign-off adds it
to each SRAM's own Liberty power on the workload (1.56 to 1.58 mW). Each SRAM
therefore counts 2.76 to 2.78 mW, and the block 42.07 mW in all, so the
figures below lie above the requirements' count. The specification's limit
is 2% of the supply on each rail. The worst drops are from sign-off's
report, the mean drops from the IR solver's log of each rail in the same run
(``ir/VDD.log`` and ``ir/VSS.log`` in sign-off's output folder).

.. list-table:: Static drop, run ``release-1.1`` (sign-off IR check, TT, 0.7 V, 42.07 mW)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Mean drop
     - Limit
   * - ``VDD``
     - 3.42 mV (0.49%)
     - 0.390 mV
     - 14.0 mV (2%)
   * - ``VSS``
     - 3.79 mV (0.54%)
     - 0.365 mV
     - 14.0 mV (2%)

Drops add across levels, so the 2% is shared between your grid and the
block's. Add the block's own drop above to your grid's drop at the block's M7
stripes. For the path from your supply to the block's cells to stay within
2%, your grid may drop at most 10.58 mV on ``VDD`` and 10.21 mV on ``VSS``
at the stripes of any copy at this power. Sign-off holds every point of each
stripe at the pin voltage, so the drop along a stripe between two of your V7
vias is part of your share. At this power each copy draws about 60 mA, and 64
copies draw 2.7 W. Sign-off solves TT only. No drop is computed at SS or FF.

Hand-off views
--------------

``make handoff`` writes the files below from a final database to
``build/handoff``. Each file is also a make target of its own, for example
``make build/handoff/anthem_mlse.lef``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``anthem_mlse.gds``
     - the signed-off stream; the same file as ``6_final.gds``
     - copy
   * - ``anthem_mlse.lef``
     - abstract: outline, pins on their layers, obstructions over the block on
       M1 to M7 with each pin cut out by one routing pitch, VDD and VSS pins
     - ``write_abstract_lef -bloat_occupied_layers``
       (``flow/handoff/write_layout_views.tcl``), then
       ``flow/handoff/lef_cover.py``
   * - ``anthem_mlse_func_SS.lib``, ``anthem_mlse_func_FF.lib``
     - timing models of the functional mode
     - ``write_timing_model`` (``flow/handoff/write_model.tcl``), joined by
       ``flow/handoff/merge_model.py``
   * - ``anthem_mlse.v``
     - final netlist without supply pins; the same file as ``6_final.v``
     - copy
   * - ``anthem_mlse_pg.v``
     - final netlist with VDD and VSS, taps and fill left out
     - ``write_verilog -include_pwr_gnd`` (``flow/handoff/write_layout_views.tcl``)
   * - ``anthem_mlse.spef``
     - parasitics of every corner
     - copy of sign-off's extraction of the final database
   * - ``anthem_mlse_func_SS.sdc``, ``anthem_mlse_func_FF.sdc``,
       ``anthem_mlse_shift_SS.sdc``, ``anthem_mlse_shift_FF.sdc``
     - stand-alone constraints of each mode and corner; they source
       nothing. The shift files set the clock gates' ``SE`` pins unknown
       ahead of the case on ``scan_en`` (Shift-mode constraints below)
     - ``flow/handoff/write_sdc.py`` from the SDC that the flat timing
       reads (``constraints/anthem_mlse_func.sdc``;
       ``constraints/anthem_mlse_shift_flow.sdc`` with
       ``constraints/anthem_mlse_shift.sdc``) and
       ``flow/handoff/flat_timing.tcl``
   * - ``MANIFEST.txt``
     - size and hash of each view, the database, sign-off's verdict, the
       latency and the reference arrivals
     - ``flow/handoff/manifest.py``

``HANDOFF_RESULTS`` names the folder of the final database, ``HANDOFF_DIR``
the output folder and ``HANDOFF_SIGNOFF`` sign-off's output folder of the
same database. From release 1.2 the defaults are ECO 1's database
(``build/eco1/final``) and its sign-off run
(``build/signoff/anthem_mlse_eco1``). The frozen design's views are built
with ``make -j2 handoff HANDOFF_RESULTS=build/flow/results/asap7/anthem_mlse/base
HANDOFF_SIGNOFF=build/signoff/anthem_mlse``. The parasitics and the
latency come from sign-off's run of the same database:
``flow/handoff/signoff_source.py`` compares the SHA-256 of ``6_final.odb`` and
``6_final.gds`` with the hashes in sign-off's report and stops the build when
they differ. Each OpenROAD and OpenSTA session runs on 4 threads; ``make -j2``
runs two at a time.

Run ``release-1.1``'s first ``make -j2 handoff`` (04:00:02 to 04:04:16 UTC),
with the defaults in the release checkout at commit 0915747 after its
``make signoff``, stopped with exit code 2 in ``flow/handoff/merge_model.py``:
the nominal and the derated SS model differed in one pin capacitance
(``w_data[5]``: 2.8779 fF against 2.8780 fF). Commit 98f5e96 changed
``merge_model.py`` to accept a capacitance within 0.001 fF of the derated
model's and keep the nominal value. The hand-off scripts of release 1.1 are
those of 98f5e96. That commit changes ``merge_model.py`` and its tests only,
and no stage of ``make signoff`` uses that script. ``make -j2 handoff`` then
ran again with the defaults in the release checkout at 98f5e96, on the
database that ``make signoff`` at 0915747 built, from 04:23:31 to 04:27:49
UTC. It ended with exit code 0 and every check passing.
``signoff_source.py`` found ``6_final.odb`` and ``6_final.gds`` to be those
that sign-off judged (verdict PASS). The SS merge counted 1 capacitance
within 0.001 fF, kept at its nominal value, and the FF merge 0; the SS model
gives ``w_data[5]`` 2.8779 fF. The second build did not write the LEF, the
two netlists and the derated copies of the cell libraries in ``work/``
again: these files are those that the first build wrote from the same
database between 04:00:02 and 04:01:56 UTC, with scripts that are the same
at both commits. Each paragraph below names the run of its figures:
``release-1.1`` for the second build, ``release-1.0`` (``make -j2 handoff``
with the defaults, in the release checkout after its ``make signoff``; about
11 min, 10:56:27 to 11:07:21 UTC) where a paragraph compares with it, and
``full-pass`` where a paragraph says so.

Shift-mode constraints
~~~~~~~~~~~~~~~~~~~~~~

Shift mode holds ``scan_en`` at 1, and the constant reaches the ``SE`` pin
of every clock gate. In the kit's Liberty the ICG cell's enabled arc from
``CLK`` to ``GCLK`` is a fall arc with the condition ``ENA + !ENA * SE``;
once that condition reads 1, OpenSTA disables the unconditioned arc, which
carries the rise, and every register below a gate is left without a rising
clock and untimed, with no message. The shift files therefore begin with
OpenSTA's ``set_logic_dc`` on the ``SE`` pin of every ICG cell, ahead of
the case on ``scan_en``; the constant still reaches the scan flops' ``SE``
pins and the ``scan_out`` gates. OpenSTA then prints warning 1521 once for
each gate ("propagated logic value 1 differs from constraint value of X"):
the pins stay unknown, as intended. Keep that order, and read the files
at the block's level, where the ``get_cells -hierarchical`` filter finds
only the block's gates. ``set_logic_dc`` is an OpenSTA command; the files
were loaded in OpenSTA only. On the shift case of ``tests/cases/handoff``
(two scan flops below a root and a unit gate) the lines of
``constraints/anthem_mlse_shift.sdc`` alone give 0 timed path ends at
either ``SI`` pin; with ``set_logic_dc`` first, 2 at each (run
``flow-checks``). The shift files of releases up to 1.4.1 were written from
``constraints/anthem_mlse_shift.sdc`` alone and lack these lines: under
that file OpenSTA gives 7 of the block's 11,199 registers a rising clock
(run ``release-1.1-check``, the flow's hold measure).

Outline and pins
~~~~~~~~~~~~~~~~

Every signal pin sits on the block's edge, and the supply pins cover the
block on M7 (Power). The block routes on M1 to M7 and leaves M8 and M9 to
the top. The abstract's obstructions cover M1 to M7 over the span of the
block's shapes (run ``release-1.1``: y 0.13 to 115.33 um, the whole width),
less a notch one routing pitch around each pin, so the top reaches a pin from
outside the edge and crosses the block on M8 and M9 only. The writer also
covers the six threshold-voltage implant layers. In run ``release-1.1``
``check_pins.py`` passes 8 of 8 checks (Checks): the LEF's 37 pins agree in
name and direction with the ports of both netlists (35 without supplies, 37
with) and with the 37 pins of each model, the GDS holds 37 pin labels on
them and 77 pin shapes at the LEF's positions, and the outline is 230.04 x
116.1 um in the LEF and the GDS.

.. Generated by flow/handoff/pin_table.py from the abstract LEF of run release-1.1.

Outline 230.04 x 116.1 um. The table is written by ``flow/handoff/pin_table.py``
from the abstract LEF of run ``release-1.1``; positions are pin centres in um from
the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Edge
     - Layer
     - Position (um, centre)
   * - ``w_cfg``
     - input
     - west
     - M4
     - x 0.042, y 69.56
   * - ``w_sob``
     - input
     - west
     - M4
     - x 0.042, y 68.60
   * - ``w_valid``
     - input
     - west
     - M4
     - x 0.042, y 67.64
   * - ``w_data[5:0]``
     - input
     - west
     - M4
     - x 0.042, y 61.88 (bit 0) to 66.68 (bit 5)
   * - ``rst_n``
     - input
     - west
     - M4
     - x 0.042, y 60.92
   * - ``clk_core``
     - input
     - west
     - M4
     - x 0.042, y 58.04
   * - ``tck``
     - input
     - west
     - M4
     - x 0.042, y 55.16
   * - ``test_mode``
     - input
     - west
     - M4
     - x 0.042, y 54.20
   * - ``scan_en``
     - input
     - west
     - M4
     - x 0.042, y 53.24
   * - ``scan_in[7:0]``
     - input
     - west
     - M4
     - x 0.042, y 45.56 (bit 0) to 52.28 (bit 7)
   * - ``scan_out[7:0]``
     - output
     - west
     - M4
     - x 0.042, y 37.88 (bit 0) to 44.60 (bit 7)
   * - ``e_dec[1:0]``
     - output
     - east
     - M4
     - x 229.998, y 59.00 (bit 0) to 59.96 (bit 1)
   * - ``e_valid``
     - output
     - east
     - M4
     - x 229.998, y 58.04
   * - ``e_sob``
     - output
     - east
     - M4
     - x 229.998, y 57.08
   * - ``e_stat``
     - output
     - east
     - M4
     - x 229.998, y 56.12
   * - ``VSS``
     - ground
     - all
     - M7
     - 21 stripes 0.544 um wide, x 3.08 to 219.08, y 1.07 to 115.14
   * - ``VDD``
     - power
     - all
     - M7
     - 21 stripes 0.544 um wide, x 3.72 to 219.72, y 1.07 to 115.03

Clock entry
~~~~~~~~~~~

``clk_core`` enters on M4 at the middle of the west edge (y 58.04 um in run
``release-1.1``). ``tck`` enters on the same edge and reaches the same trees
through the block's clock source select. The top needs it in shift mode
only.

Your tree balances the 64 copies at their ``clk_core`` pins. Every copy is
the same layout, so the insertion below the pin is the same in each. Add it
to your arrival at a pin to find the arrival at that copy's registers, from
which the port budgets count.

Run ``release-1.1``'s models (Hand-off views) give the insertion of
``clk_core`` from the pin to the registers, without derates, as clock tree
path arcs: 228.8 to 329.6 ps for a rising edge at SS (246.8 to 364.7 ps
falling), 143.6 to 245.6 ps at FF (147.0 to 269.4 ps falling). With the
SDC's derates the mean arrival at the block's registers is 264.4 ps at SS and
183.8 ps at FF, as sign-off's run ``release-1.1`` measured it, and the
reference arrivals of that run's hand-off SDC files and ``MANIFEST.txt`` give
the same means (264.370 ps and 183.773 ps, Port budgets and their
reference).

The project's clock report on the extracted final database of run
``release-1.1`` (``6_final.odb`` with ``6_final.spef``) gives the insertion
of the three trees below. The figures are late arrivals with the SDC's
derates, counted from the ``clk_core`` port
(``runs/reports/release11_final_clocks_ss.txt``, ``_tt.txt`` and
``_ff.txt``). The ``clk_div2`` sinks are 6,888 registers and the 8 SRAMs.
Its ``clk_core`` mean, 285.8 ps at SS and 198.4 ps at FF, lies above
sign-off's.

.. list-table:: Insertion in ps, mean (min to max) over all sinks, run ``release-1.1``, extracted final database
   :header-rows: 1

   * - Clock
     - Sinks
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 2,332
     - 285.8 (259.6 to 302.8)
     - 228.3 (206.6 to 241.7)
     - 198.4 (178.0 to 211.4)
   * - ``clk_div2``
     - 6,896
     - 321.8 (303.2 to 350.1)
     - 253.4 (237.0 to 279.9)
     - 217.8 (201.1 to 243.8)
   * - ``clk_div4``
     - 1,964
     - 327.1 (301.2 to 350.8)
     - 265.5 (242.5 to 290.3)
     - 233.9 (211.8 to 260.1)

The specification's limits are 350 ps for ``clk_core`` and 420 ps for the
divided clocks, and every sink is within them at each corner. At the
crossings inside the block the skew is the capture register's arrival less
the launch register's, against the specification's 80 ps, which every pair
meets:

.. list-table:: Skew at crossing register pairs in ps, run ``release-1.1``, extracted final database
   :header-rows: 1

   * - Launch to capture
     - Pairs
     - SS
     - TT
     - FF
   * - ``clk_core`` to ``clk_div2``
     - 185
     - +19.0 to +60.2
     - +12.4 to +46.5
     - +9.3 to +39.5
   * - ``clk_core`` to ``clk_div4``
     - 1,367
     - +10.6 to +56.7
     - +7.5 to +45.3
     - +5.5 to +41.1
   * - ``clk_div2`` to ``clk_core``
     - 1,962
     - -46.6 to -15.5
     - -35.0 to -12.1
     - -28.8 to -10.0
   * - ``clk_div4`` to ``clk_core``
     - 247
     - -49.9 to -15.2
     - -40.4 to -10.1
     - -37.1 to -6.7

In run ``release-1.1`` the ``clk_core`` tree holds no alignment buffer: the
flow's alignment step added one and took it back, since it brought the latest
sink over 350 ps on the SS estimate (the run's clock tree log). The tree's
mean arrival at SS lies 36.0 ps before ``clk_div2``'s and 41.2 ps before
``clk_div4``'s (the same reports).

The divided clocks reach no port, so their insertion concerns you only
through these crossings, which sign-off judges inside the block.

Port budgets and their reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification (Port timing) gives each budget outside the
block; the project's SDC counts it from the clock arrival at a reference
register, the register nearest the mean arrival, found on the final database
at each corner. OpenSTA counts a ``-max`` delay from the reference's late
arrival and a ``-min`` delay from its early one, so the stand-alone SDC writes
each delay from the ideal clock edge as the budget plus (inputs) or less
(outputs) that arrival. The figures below are those of run ``release-1.1``'s
hand-off SDC files and its ``MANIFEST.txt``, which list the same reference
arrivals (Hand-off views):

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - SS: reference arrival, SDC value
     - FF: reference arrival, SDC value
   * - west inputs, ``-max``
     - 470 ps
     - 285.692 ps late; 755.692 ps
     - 198.275 ps late; 668.275 ps
   * - west inputs, ``-min``
     - 0 ps
     - 243.057 ps early; 243.057 ps
     - 169.268 ps early; 169.268 ps
   * - east outputs, ``-max``
     - 425 ps
     - 285.692 ps late; 139.308 ps
     - 198.275 ps late; 226.725 ps
   * - east outputs, ``-min``
     - 0 ps
     - 243.057 ps early; -243.057 ps
     - 169.268 ps early; -169.268 ps

In run ``release-1.1`` the reference register is
``u_frm/cfg_tap[47]$_SDFFE_PN0P_`` at SS and
``u_lms/u_front/quad_error[35]$_DFF_P_`` at FF. The SDC files name it in a
comment, and ``MANIFEST.txt`` lists it with its late, early and mean
arrivals. The functional SDC applies the same budgets to the test ports
(``scan_in``, ``scan_out``), as the project's SDC does. In shift mode every
port has 5 ns each side of ``tck``, counted from
``u_clk/source_phase[0]$_DFF_P_``: in run ``release-1.1`` 255.381 ps
late and 223.932 ps early at SS, 155.769 and 137.276 ps at FF, with a mean of
240.001 ps at SS and 146.800 ps at FF. Sign-off's run ``release-1.1``
measures the mean ``tck`` arrival at 287.3 ps at SS and 198.0 ps at FF. The
shift SDC's delays therefore count from an arrival about 47 ps earlier than
sign-off's mean at SS and about 51 ps earlier at FF; against 5 ns budgets this
moves no result. Run ``release-1.0`` had about 35 ps at SS and 49 ps at FF.
The cause of this difference was not examined on run ``release-1.0`` or
``release-1.1``. In run ``full-pass`` the difference had the other sign (52 ps
later at SS) and came from the integrated clock gates' clock-to-out arcs,
which sign-off's timing read without their ``when`` condition. For
``clk_core`` the hand-off's means equal sign-off's at both corners in run
``release-1.1``.

Timing models
~~~~~~~~~~~~~

``write_timing_model`` writes setup and hold at the inputs, clock-to-output
at the outputs and the insertion at the clock pin, from the routed database
with its parasitics; each corner is written in OpenROAD sessions of its own.
The writer's constraints have no driving cell and no load, so the model
leaves port drive and load to the top. VDD and VSS are ``pg_pin`` groups. Two
facts of the writer shape the models:

- It sets the SDC's derates aside. The hand-off therefore writes two models
  a corner: a nominal one, and a derated one from copies of the corner's
  libraries whose delay tables carry the SDC's factors (1.05 late and 0.95
  early; 1.10 and 0.90 on the SRAM), read with ``-max`` and ``-min``, and
  parasitics whose resistances carry the net factors.
  ``flow/handoff/merge_model.py`` keeps the nominal clock-to-output delays and
  insertion, to which the top applies its own derates, and takes the setup
  and hold tables from the derated model. The top applies no derate to the
  model's checks. A pin capacitance within 0.001 fF of the derated model's
  keeps its nominal value; a larger difference stops the merge.
- It drops the checks against a clock generated inside the block. The
  writer's session therefore times every register from ``clk_core``'s port,
  and takes the divided clocks' extra setup uncertainty (20 ps for
  ``clk_div2``, 50 ps for ``clk_div4`` over ``clk_core``'s 30 ps) off the
  early clock arrival at their root gates, so that the checks against their
  registers carry it. The top times every port against ``clk_core`` alone.

Run ``release-1.1``'s models were timed against its port budgets, as the top
would time them, and compared port by port with the flat database at the same
corner (``flow/handoff/check_model.py``, tolerance 10 ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, all ports, and hold, inputs
     - Hold at the east outputs (not judged)
   * - SS
     - 41 slacks; model less flat -6.2 to +6.8 ps
     - +13.2 to +13.6 ps (flat 80.7 to 119.1 ps)
   * - FF
     - 41 slacks; model less flat -2.0 to +2.0 ps
     - +8.1 to +8.4 ps (flat 34.8 to 51.9 ps)

Both checks of run ``release-1.1`` pass. The largest differences are +6.8 ps
at SS (``rst_n`` setup) and -2.0 ps at FF (``w_cfg`` setup), against the
tolerance of 10 ps. At SS every difference over 4 ps is at ``rst_n``,
``w_cfg``, ``w_sob``, ``w_valid``, ``w_data[1]``, ``w_data[3]`` or
``w_data[4]``, and the eight scan inputs stay within 0.9 ps. In run
``full-pass`` the largest differences were at the inputs with the longest
wire from their pin (20 to 40 ps at SS); the wires were not measured on run
``release-1.1``. The model's checks are single numbers written for an ideal
input edge, and do not follow the driver's edge along such a wire. At the
outputs the model holds one clock-to-output delay per arc, the late path's,
so its early arrival is that of the late path; the hold slacks at the east
outputs are the flat figures above.

Parasitics
~~~~~~~~~~

One SPEF serves SS and FF: the kit has one set of extraction rules, and
sign-off's extraction of the final database wrote identical files for SS, TT
and FF (run ``release-1.0``, ``MANIFEST.txt``; run ``release-1.1``, the same
SHA-256 for the three files in sign-off's output folder, and its
``MANIFEST.txt``, which compares SS and FF and gives ``anthem_mlse.spef`` the
same SHA-256). ``anthem_mlse.spef`` is that extraction. In run
``full-pass`` the flow's ``6_final.spef`` was written before the final names
stage: on the final database 8 port-buffer drivers found no parasitics and 8
were partly annotated, and ``check_parasitics.py`` failed on it; the two
files held the same resistances and capacitances under the other names. That
comparison was not repeated on runs ``release-1.0`` and ``release-1.1``.
The file's divider is ``|``, so that the block's flat names, which hold
``/``, read as they are. In run ``release-1.1``, as in run ``release-1.0``,
the check finds 16 drivers without a load at SS and at FF, which need no
parasitics (915 in run ``full-pass``: dummy clock loads and unused SRAM
outputs).

Latency
~~~~~~~

From a block's last sample to its last decision: 1,088 core cycles in every
block (sign-off's bench and gate-level simulation of run ``release-1.1``, 24
of 24 gate-level runs pass; bench least 1,088 and most 1,088). Run
``release-1.1``'s ``MANIFEST.txt`` repeats the same figures (1,088 core
cycles, least 1,088, most 1,088). The first decision comes 1,152 cycles
after ``w_sob``.

Checks
~~~~~~

``make handoff`` stops when one of these fails; each writes its lines to
``checks/`` in the output folder. ``tests/test_handoff_checks.py`` runs each
on good and bad cases in ``tests/cases/handoff``. Each was seen to fail on a
bad copy of a view of run ``full-pass``: a renamed and a moved pin, an SDC
with a misspelt port, the flow's own SPEF, a model with one setup value moved
by 20 ps (``runs/reports/handoff_full_pass_bad_inputs.txt``). The SDC
check's register count was seen to fail on the shift case of
``tests/cases/handoff`` only (run ``flow-checks``). These
demonstrations were not repeated on the views of runs ``release-1.0`` and
``release-1.1``. In run ``release-1.1`` every check passes
(``runs/reports/release11_handoff_checks.txt``, the lines of ``checks/`` in
full). In run ``release-1.2``, on ECO 1's database at ``6f1b954``, every
check passes with the same pin, SDC and parasitic counts and the same
largest model differences, +6.8 ps at SS and -2.0 ps at FF
(``runs/reports/release12_handoff.txt``).

The interface check compares the LEF with the block's interface record, the
last release's hand-off LEF kept in ``doc/interface`` (its README gives the
keys of the differences and the line of the release notes that states one).
A difference that the current release notes do not state fails it, and so
does a missing record. The record is release 1.4's LEF (sha256
``1a38464d...``, 14,574 bytes), which run ``equiv-spares`` wrote again from
release 1.4's frozen final database. ``make handoff_interface_bad`` runs it
on a copy of the record with one pin moved, which must fail; at ``528d1fc``
it does, on ``pin clk_core shapes``.

LEF of releases 1.1 and 1.2 against the record. Run ``release-1.2-rebuild``
built release 1.2's frozen database again from ``60ca7ac`` and wrote its LEF
with the hand-off's LEF rule at ``6f1b954``: sha256 ``a2afbb0c...``, release
1.1's and 1.2's (``runs/release-1.2-rebuild.rst``). Against the record, size,
origin, the 37 pins, their order, directions, uses and shapes are the same.
The obstructions differ on 13 layers, the threshold implants (``LVTN`` to
``SLVTP``) and M1 to M7, in their vertical extent only: they run from y =
0.133 to 115.331 um in release 1.2 and from 0.085 to 115.304 um in the
record, 48 nm lower at the south edge and 27 nm lower at the north edge.
``write_abstract_lef -bloat_occupied_layers`` draws each layer's occupied
extent; release 1.3, which added the spare cells, moved it, and which cell
or wire sets the new extent was not traced. A chip top built on release 1.1's
or 1.2's LEF places and connects the block as before. It reads the new LEF
so that its router keeps out of the 48 nm strip at the block's south edge
(``runs/reports/lef_release12_vs_record.txt``).

.. list-table::
   :header-rows: 1

   * - Check
     - What passes
   * - ``flow/handoff/check_pins.py``
     - run ``release-1.1``: 8 of 8 checks: LEF pins, netlist ports without
       and with supplies (35 and 37), the 37 pins of each model and the 37
       GDS pin labels agree in name and direction; the 77 GDS pin shapes sit
       at the LEF's positions; outline 230.04 x 116.1 um in both;
       obstructions on M1 to M7 and on no pin
   * - ``flow/handoff/check_sdc.py``
     - each of the four SDC files sources nothing, loads on the final
       netlist in OpenSTA with no warning, and leaves no register of the
       netlist without a rising clock (``flow/handoff/load_sdc.tcl`` counts
       them). Run ``release-1.1``, before the register count: 4 of 4 (3
       clocks in each functional file, ``tck`` in each shift file). The
       count has not yet run on a release's views; on the shift case of
       ``tests/cases/handoff`` a shift file written from
       ``constraints/anthem_mlse_shift.sdc`` alone fails (0 of 2 registers
       with a rising clock) and one written from the flow's view passes (2
       of 2)
   * - ``flow/handoff/check_parasitics.py``
     - run ``release-1.1``: the SPEF names no net or pin the database lacks
       and annotates every driver with a load, at SS and FF (16 drivers
       without a load)
   * - ``flow/handoff/check_model.py``
     - run ``release-1.1``: the table above; 41 slacks at SS and at FF
       within the 10 ps tolerance
   * - ``flow/handoff/check_interface.py``
     - no run yet (no interface record); on the test record in
       ``tests/cases/handoff`` the record against itself passes, a copy with
       one pin moved 0.96 um fails on that pin's shapes, and a stated move
       passes

Release 1.2 (ECO 1)
-------------------

Release 1.2 changes two rules of the function by an ECO on the layout of
release 1.1 (microarchitecture, ECO 1). Ports, port timing, the latency of
1,088 core cycles and the throughput of one sample per core cycle stay as
they are. The ANTHEM-MLSE specification (Adaptation, Update rule; East
output) is the reference; this section gives what firmware and the DSP see.

Status record: ``fail_run``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits 4:0 of block k's status record, 0 in release 1.1, carry ``fail_run``:
the number of consecutive blocks, ending with block k-1, whose ``fail`` is
1, saturating at 31.

Reading it. The 32 status words follow the decisions in cycles t + 1600 to
t + 1631 of a block whose ``w_sob`` is in cycle t, with ``e_stat`` at 1.
Word w carries bits ``[63-2w : 62-2w]``, ``e_dec[1]`` the higher. The last
three words hold bits 5:0:

.. list-table::
   :header-rows: 1

   * - Word
     - Cycle
     - ``e_dec[1]``
     - ``e_dec[0]``
   * - 29
     - t + 1629
     - bit 5: block k-1 exists since the last reset
     - ``fail_run[4]``
   * - 30
     - t + 1630
     - ``fail_run[3]``
     - ``fail_run[2]``
   * - 31
     - t + 1631
     - ``fail_run[1]``
     - ``fail_run[0]``

``fail``'s own bit 18 is ``e_dec[0]`` of word 22 (cycle t + 1622).

What the value says:

- 0: block k-1 passed, or bit 5 is 0 and there is no block k-1.
- n from 1 to 30: blocks k-n to k-1 failed, and block k-n-1 passed or does
  not exist since the last reset.
- 31: blocks k-31 to k-1 failed; the run may be longer.

With bit 5 at 1, ``fail_run`` is at least 1 exactly when bit 18 is 1.
Firmware can check this on every record.

The run counts complete blocks, as the block number does. An aborted
attempt neither counts in a run nor ends one; its framing error shows in
bits 17:14 of the next complete block's record. A configuration change does not clear the
run. Each record carries the whole run, so firmware that misses a record
loses nothing: the next record counts the missed block. The field stays at
31 while blocks keep failing and reads 0 in the first record after a
passing block.

Reset. The first record after a reset carries bit 5 at 0 and ``fail_run``
0, also when the reset came during a record or at power-up; the second
carries the first block's ``fail``. Firmware written for release 1.1 that
expects 0 in bits 4:0 has to drop that expectation.

Adaptation through failing blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Block k's update (the taps' ``U_j`` and ``p``'s ``V_p``) is applied when
block k+3 completes and used from block k+4. In release 1.2 the update of a
block whose ``fail`` is 1 is computed and never applied, so the taps and
``p`` are those that a frozen block would leave. The updates of passing
blocks are applied as in release 1.1.

Through a run of failing blocks a to b, the taps and ``p`` hold. The
updates of the blocks before the run (a-3 to a-1) still land, when blocks
a to a+2 complete, so blocks a+3 to b+4 all use the taps and ``p`` that
block a-1's update left. A record that reads ``fail_run`` n says that the
last n blocks' updates were dropped.

What recovers it:

- A passing block. The first block after the run that passes, b+1, has its
  update applied when block b+4 completes; adaptation moves again from
  block b+5.
- Firmware, where the held taps keep every block failing. No update then
  comes, and ``fail_run`` reaches 31 and stays. Write the taps and ``p`` with
  a configuration packet: the written values replace the adaptive state at
  the next ``w_sob`` (specification, Configuration packets), and, as every
  write, the packet drops the updates in flight. Or relax the rule for a
  while: ``err_limit`` at 511 and ``occ_min`` at 0 give ``fail`` 0 for every
  block, since ``err_count`` counts at most 446 steps (steps 17 to 239 of two
  sub-blocks), so every update is used; write the working values back once
  ``err_count`` has fallen. A reset returns to the reset taps.

Start-up. After a reset the engine adapts from the reset taps (64 at the
two centre taps, ``p`` 0). A block that fails there adapts nothing. In the
expected records of the bench's ``lms_converge`` case for release 1.1
(wrong starting taps on a channel case), blocks 1 and 2 count 66 and 72
errors against an ``err_limit`` of 64 and fail; in release 1.2 their updates
are dropped and the taps move on block 0's update and those of the passing
blocks from block 3. Where the channel makes the first blocks fail, load
starting taps or use the relaxed rule above during acquisition.

``freeze`` stays as it was: at 1 it stops every update, passing or failing.

Scan chains of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The five new flops of the record (``u_out/record[4:0]``) are scan flops on
the ``clk_core`` tree. The ECO plan (microarchitecture, ECO 1) puts them in
one run in one of the ``clk_core`` chains 0 and 1, which held 1,166 flops
each in release 1.1: that chain holds 1,171 flops, odd, and returns the
shifted pattern inverted; the other holds 1,166 and returns it as shifted.
Chains 2 to 7 keep release 1.1's lengths (1,722 and 982). In run ``eco1``
(``runs/eco1.rst``) chain 0 holds the five: 1,171 flops, inverted; chain 1
holds 1,166. The flush of all eight chains passed on the ECO's final
netlist (1,979 cycles, 0 errors); the chain plan (``scan_chains.json``)
beside that database gives each chain's length and polarity. Shift each chain by its own
length, as in release 1.1.

Release 1.3 (spare cells)
-------------------------

Release 1.3 adds spare cells to the frozen design for metal-only ECOs and
carries ECO 1 onto the new base. Ports, pins, pin order, outline and the
hand-off views' form are release 1.1's. The plan is in the
microarchitecture (Spare cells (release 1.3)); its review is in the design
review (Spare cells (release 1.3)).

Where the spares are
~~~~~~~~~~~~~~~~~~~~

48 islands over the standard-cell area, one for about 1,540 placed cells,
each within about 3 um of its point. The flow log of global placement
(``3_3_place_gp.log`` of the frozen flow, lines starting ``spares: island``)
gives each island's point, the cells it serves and its flops. No island lies
in an SRAM halo or pin channel, which the CI floorplan check holds.

Kinds
~~~~~

Each island holds 8 ``INVx1``, 6 ``NAND2x1``, 8 ``NOR2x1``, 4
``AOI21x1``, 3 ``OAI21x1``, 1 ``XOR2x1``, 1 ``XNOR2x1``, 2 ``BUFx4f`` and
1 ``BUFx12f`` (all RVT), at least two ``SDFHx1`` scan flops (LVT), and five
``TIELOx1``. Spare flops are on ``clk_core``, ``clk_div2`` or ``clk_div4``
by the registers around the island, and every register of the design has a
spare flop of its own clock within 40 um.

How an ECO finds and uses them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Names: ``spare_<kind>_i<island>_<n>``, kinds ``inv``, ``nand2``,
  ``nor2``, ``aoi21``, ``oai21``, ``xor2``, ``xnor2``, ``buf4``, ``buf12``,
  ``dffcore``, ``dffdiv2``, ``dffdiv4`` and ``tielo``; tie nets
  ``spare_tie_i<island>_<n>``. A script finds every spare of a kind by
  name (``spare_nor2_*``), reads each one's location, and takes the nearest
  whose inputs are all still on a ``spare_tie_*`` net.
- Spare gates, tie cells and tie nets are ``dont_touch``. odb refuses to
  connect or disconnect a pin of a ``dont_touch`` instance or net, so the
  ECO clears ``dont_touch`` on each spare it uses and on that spare's tie
  net, edits the connections, and sets it again.
- Inputs are tied low, at most 16 pins a tie cell; outputs are open. An
  unused input of a used gate stays on its tie net.
- A spare flop's ``CLK`` is on a leaf of its clock's tree, ``SE`` on
  ``scan_en`` and ``SI``/``QN`` on its scan chain. A metal-only ECO connects
  its ``D`` and adds loads to its ``QN``, and leaves the chain as it is. It
  has no reset pin: take the domain's internal reset (``rst_core_n``,
  ``rst_div2_n`` or ``rst_div4_n``) through a spare gate in front of ``D``.
  It is clocked on every edge: a register that the RTL puts behind a unit
  clock gate takes a hold term in front of ``D`` (an AOI21 and a NOR2 with
  the gate's enable).
- Reach: keep a cone on one island, so that only its inputs and output run
  up to 40 um; a 40 um hop costs about 65 ps at SS from an ``INVx1`` and
  about 50 ps with a ``BUFx4f`` in front. Check hold at FF in func and in
  shift mode on every new ``D`` path, and the crossing pairs of a used
  spare flop against the 80 ps skew limit (design review SP-4, SP-5).
- A metal-only ECO adds, removes, moves and resizes no cell, fill included;
  its sign-off configuration sets those ``[frozen]`` goals to 0.

Release 1.4 (ECO 2)
-------------------

Release 1.4 is release 1.3's ECO 1 database with ECO 2, a metal-only change
built from release 1.3's spare cells: every base layer, fill included, is
release 1.3's, and only the metal and via layers M1 to M7 and V1 to V6
differ (``build/eco2/results/6_eco2_layers.txt`` of run ``release-1.4``).
Ports, pins, pin order, outline, latency, throughput and the hand-off
views' form are unchanged. The plan is in the microarchitecture (ECO 2
(release 1.4)); its review is in the design review (ECO 2 (release 1.4)).

``fail_hold``
~~~~~~~~~~~~~

Bit 1 of control register 46 is ``fail_hold``; bit 0 stays ``freeze``.
Its reset value is 0. Each block takes its own copy at its ``w_sob``, as
it takes ``freeze``, and keeps it until its update is applied or dropped.

- ``fail_hold`` 0: a block's ``fail`` does not touch its update, as in
  release 1.1. The block's update is applied like any other.
- ``fail_hold`` 1: the update of a block whose ``fail`` is 1 is computed
  and never applied, as ECO 1 made it in release 1.2 (Adaptation through
  failing blocks).
- Either value: ``fail`` and ``fail_run`` (record bits 4:0) are the same.
- ``freeze`` at 1 stops every update, whatever ``fail_hold`` is.
- A write to register 46 is a configuration change, as every write is: it
  drops the updates in flight. Write both bits in one value: 0 (adapt
  through failing blocks), 2 (drop failing blocks' updates), 1 or 3
  (frozen).

Acquisition with ``fail_hold``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 dropped every failing block's update, so a channel whose first
blocks fail after a reset never adapted from the reset taps, and firmware
relaxed ``err_limit`` to 511 and ``occ_min`` to 0 during acquisition and
wrote the working values back later (Adaptation through failing blocks,
Start-up). Release 1.4 replaces that procedure:

1. After the reset ``fail_hold`` is 0: the engine adapts from the reset
   taps on every block, failing or not. Before the first block, write
   ``err_threshold`` 12 and the working ``err_limit`` and ``occ_min`` (64
   and 32 at reset) in one packet from address 43, so ``fail`` and
   ``fail_run`` report the channel from the first block. At the reset
   value of ``err_threshold``, 24, a channel that fails by noise passes:
   in run ``err-threshold`` blocks with a symbol error rate of 0.31 all
   pass at 24 and all fail at 12 (specification, Configuration packets).
2. Once the records show ``fail`` 0 (``fail_run`` 0), write register 46 with
   2: from the block that takes the write, a failing block's update is
   dropped and the taps hold through a burst.
3. To adapt again through failing blocks (a channel change), write 0.

Step 1's packet is the only write of ``err_threshold``, ``err_limit`` and
``occ_min`` for acquisition: no relaxed values are written and written
back. The bench's cases ``acquire_hold_0``, ``acquire_hold_1``,
``hold_change_1`` to ``hold_change_3`` and ``reset_clears_hold`` (runs
``reset`` and ``lms_converge`` of the ECO 2 copy) show the steps of
``fail_hold``, with ``err_threshold`` at 24 on a channel with 75 % excess
gain, which fails there.

Spares after ECO 2
~~~~~~~~~~~~~~~~~~

ECO 2 uses 61 spare gates and 5 spare flops, all within 31 um of the logic
they connect, mostly in islands 13 and 14 around ``u_lms/live``; the gates
that nothing reads any more (25, the old ``live`` logic) stay in place with
their inputs on tie nets and the property ``eco_tied_spare``.
``build/eco2/synth/spares.txt`` gives the spares used and those left by
island. After ECO 2 islands 13 and 14 hold no AOI21 or OAI21, and island 13
no NAND2; a further change around ``u_lms/live`` reaches islands 16 to 18.
