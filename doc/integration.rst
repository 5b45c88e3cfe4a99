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
``rst_n`` is low and r the first cycle in which it is high again. One low
cycle is a full reset.

.. list-table::
   :header-rows: 1

   * - Cycle or edge
     - What the block does
   * - edge c + 1
     - samples ``rst_n`` low, asserts the core reset and clears the divider.
       The divided domains take their resets at their next own edges.
   * - cycles c to c + 3
     - east outputs not specified
   * - from cycle c + 4
     - east outputs 0 until the first decision of a new block
   * - edge r + 17 to r + 20
     - releases the three internal resets together, on the first
       ``clk_div4`` edge at least 16 cycles after edge r + 1
   * - cycles before r + 24
     - every west word ignored
   * - cycle r + 24
     - the first west word taken, which may be a sample with ``w_sob``

The divider counts ``clk_core`` cycles, and the first low sample of a reset
clears it. Cycle k after the reset therefore has ``div_phase`` (k - c - 1)
mod 4. ``clk_div2`` rises on the edges at which k - c - 1 is even and
``clk_div4`` on those at which it is a multiple of 4. Edge c + 1 still
follows the phase from before the reset. Later low samples of the same reset
do not clear the divider again, so the release edge moves between r + 17 and
r + 20 with the length of the reset, while the first word taken stays at
r + 24.

Latency does not depend on the phase. After every reset each block has
``e_sob`` 1152 cycles after its ``w_sob`` and its last decision 1088 cycles
after its last sample. The testbench's reset run checks this for four resets,
1 to 4 cycles long, at each divider phase, and it reads the phase at the
SRAMs' clock pins after each reset (verification plan, Divider phase after
reset). Sign-off's gate-level simulation of run ``release-1.0`` repeats that
run on the synthesized and final netlists, and it passes on both.

This paragraph and the next describe release 1.0's clock unit. Release
1.1's (``main`` from ``71793fc``) holds the divider at 0 from the fifth
consecutive low sample of ``rst_n``, so a power-up reset of at least 8
cycles defines it (ANTHEM-MLSE specification, Reset).

You must assert ``rst_n`` after power-up for the phase rule to hold. The
divider registers (``u_clk/source_phase``) and the register that remembers
the last sample of ``rst_n`` (``u_clk/reset_low_seen``) have no reset and
power up at any value. On each edge ``reset_low_seen`` takes the inverse of
``rst_n``. The divider is cleared only on an edge that samples ``rst_n`` low
while ``reset_low_seen`` is 0, which is an edge whose previous edge sampled
``rst_n`` high. When ``rst_n`` is low from power-up, the first edge clears
the divider only if ``reset_low_seen`` powered up at 0, and no later edge
clears it until ``rst_n`` has been high. The block still resets, opens the
west port at r + 24 and keeps its latency, but the divider phase is any of
the four. So, after power-up, hold ``test_mode`` at 0, run ``clk_core``,
drive ``rst_n`` high for at least one cycle and then low. An RTL simulation
from unknown values takes the clear branch and shows a clear that silicon
need not make. The verification plan leaves the power-up reset unjudged for
that reason.

These source registers run on the selected source clock, which is ``tck``
while ``test_mode`` is 1. After a scan test, set ``test_mode`` to 0 and give
the same high-then-low reset. The source select is a plain multiplexer
without a glitch guard, so change ``test_mode`` while ``clk_core`` and
``tck`` are both low, or reset the block after the change.

In run ``release-1.0`` the hold check of ``rst_n`` at these source registers
passes in the functional mode at every corner: +42.4 ps at SS, +41.1 ps at
TT and +42.5 ps at FF, each at ``u_clk/reset_low_seen``.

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

.. list-table:: Chains of run ``release-1.0`` (chain plan of the final database)
   :header-rows: 1

   * - Chains
     - Tree
     - Flops per chain
     - Flops in the tree
   * - 0, 1
     - ``clk_core``
     - 1185
     - 2,370
   * - 2 to 5
     - ``clk_div2``
     - 1731
     - 6,924
   * - 6, 7
     - ``clk_div4``
     - 982
     - 1,964

``flow/scan_stitch.tcl`` stitches the chains after global placement. It gives
each tree one chain and each further chain to the tree whose chains are
longest, cuts a tree's flops into chains whose lengths differ by at most one,
and numbers the chains in the order ``clk_core``, ``clk_div2``, ``clk_div4``.
``flow/scan_reorder.tcl`` orders each chain again after the clock tree, from
its latest clock leaf to its earliest, to ease hold on the scan paths. It
keeps each chain's flops, length, tree and ports. Chain count, tree and
length therefore follow from the flop count of each tree, which the frozen
RTL sets; runs ``full-pass`` and ``closure-1`` have the same lengths. The
order within a chain changes with every placement. Take it from the
delivered netlist, in which each ``QN`` drives the next ``SI``. The flow also writes a chain plan,
``scan_chains.json``, beside the final database with each chain's length,
tree and first and last flop. The hand-off folder holds no chain file. The
four registers of the clock source select sit ahead of the root gates and
are in no chain.

The scan flop (``SDFHx1``) has a ``QN`` output only, and each ``QN`` feeds the
next ``SI``, so the data inverts at every stage. A bit driven on ``scan_in``
comes out of ``scan_out`` L ``tck`` cycles later for a chain of L flops,
inverted when L is odd. Chains 0 to 5 therefore return the shifted pattern
inverted, and chains 6 and 7 return it as shifted. Counting positions from 1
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
the falling edge meets both. Run ``release-1.0`` met setup in shift mode at
every corner, with +4,560.8 ps at SS. Its chain flush on the final netlist
(``make scan_flush_final``) passes on all eight chains with the lengths and
inversions above (1,988 cycles, 0 errors). The flush's failure with the
``SI`` of two flops swapped was shown on run ``full-pass``'s netlist (536
errors) and was not repeated on run ``release-1.0``.

Capture is not covered by sign-off. Its two modes are the functional one,
with ``test_mode`` and ``scan_en`` at 0, and shift, with both at 1. No mode
times a capture cycle (``test_mode`` at 1, ``scan_en`` at 0, the divided
gates following the divider on ``tck`` edges), and neither times a change of
``scan_en``, which both hold constant. A capture pattern therefore runs on
paths that sign-off has not checked, and the time that ``scan_en`` takes to
settle at its loads is not known from sign-off.

``scan_en`` drives 11,435 ``SE`` pins and the eight ``scan_out`` gates (run
``release-1.0``, final netlist). ``flow/hooks/pre_resize.tcl`` lifts the
functional mode's case on ``scan_en`` before ``repair_design``, so that the
placement repair builds its fanout tree. In run ``release-1.0`` the placement
log reads "Inserted 225 buffers in 6 nets". A read of that run's final
netlist (``6_final.v``) finds 215 buffers below the port on the ``scan_en``
net, the port buffer included, up to 27 buffers between the port and an
``SE`` pin, and at most 72 loads on one net. Sign-off's slew check of run
``release-1.0`` finds no pin over the 320 ps limit in either mode at any
corner; the slew at the ``SE`` pins was not read on its own.
``flow/hooks/post_global_place.tcl`` puts a BUFx2 between each ``scan_out``
AND gate and its port. In run ``release-1.0`` each of the eight ports is
driven by its BUFx2, and sign-off finds 0 ports that meet logic without a
buffer.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no power switch. Both
pins are on M7 and cover the whole block (abstract LEF of run ``release-1.0``):

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - Layer
     - Shapes
   * - ``VDD``
     - power
     - M7
     - 24 vertical stripes, 0.544 um wide, y 1.071 to 129.609 um, centres at
       x 3.72 to 252.12 um every 10.8 um
   * - ``VSS``
     - ground
     - M7
     - 24 vertical stripes, 0.544 um wide, y 1.071 to 129.609 um, centres at
       x 3.08 to 251.48 um every 10.8 um

``flow/hooks/pdn.tcl`` builds the grid below. The shape counts are those of
``6_final.def`` of run ``release-1.0``.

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
     - one rail on each row edge (238 VDD and 239 VSS), broken at the SRAMs
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 48
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 24
   * - M7
     - vertical, the pins
     - 0.544
     - 10.8
     - 24

Vias join M1 to M2, M2 to M5 through stacks on M3 and M4, M5 to M6, and M6 to
M7, where the V6 cuts sit at a 0.078 um pitch to meet the rules' spacing. The
SRAMs' M4 supply rails connect to the M5 straps that cross each macro.

The block routes on M1 to M7 and leaves M8 and M9 to you. Run your M8 straps
across the block and drop V7 vias onto the M7 stripes. Every stripe spans the
block's height, so each M8 strap that crosses the block meets all 24 stripes
of each rail.

Sign-off's IR check of run ``release-1.0`` solved the static drop of each rail
at the workload's power at TT (0.7 V, functional mode), with each rail fed at
its 24 M7 pin shapes. The requirements count each SRAM at 1.2 mW. The locked
limits give sign-off that figure (``[power] macro_mw``), and sign-off adds it
to each SRAM's own Liberty power on the workload (1.56 to 1.58 mW). Each SRAM
therefore counts 2.76 to 2.78 mW, and the block 47.09 mW in all, so the
figures below lie above the requirements' count. The specification's limit
is 2% of the supply on each rail.

.. list-table:: Static drop, run ``release-1.0`` (sign-off IR check, TT, 0.7 V, 47.09 mW)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Mean drop
     - Limit
   * - ``VDD``
     - 4.06 mV (0.58%)
     - 0.353 mV
     - 14.0 mV (2%)
   * - ``VSS``
     - 3.86 mV (0.55%)
     - 0.350 mV
     - 14.0 mV (2%)

Drops add across levels, so the 2% is shared between your grid and the
block's. Add the block's own drop above to your grid's drop at the block's M7
stripes. For the path from your supply to the block's cells to stay within
2%, your grid may drop at most 9.94 mV on ``VDD`` and 10.14 mV on ``VSS`` at
the stripes of any copy at this power. Sign-off holds every point of each
stripe at the pin voltage, so the drop along a stripe between two of your V7
vias is part of your share. At this power each copy draws about 67 mA, and 64
copies draw 3.0 W. Sign-off solves TT only. No drop is computed at SS or FF.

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
     - stand-alone constraints of each mode and corner; they source nothing
     - ``flow/handoff/write_sdc.py`` from the project's SDC and
       ``flow/handoff/flat_timing.tcl``
   * - ``MANIFEST.txt``
     - size and hash of each view, the database, sign-off's verdict, the
       latency and the reference arrivals
     - ``flow/handoff/manifest.py``

``HANDOFF_RESULTS`` names the flow's results folder (default: the flow's
own), ``HANDOFF_DIR`` the output folder and ``HANDOFF_SIGNOFF`` sign-off's
output folder (default ``build/signoff/anthem_mlse``). The parasitics and the
latency come from sign-off's run of the same database:
``flow/handoff/signoff_source.py`` compares the SHA-256 of ``6_final.odb`` and
``6_final.gds`` with the hashes in sign-off's report and stops the build when
they differ. Each OpenROAD and OpenSTA session runs on 4 threads; ``make -j2``
runs two at a time. Every figure in this section is from run ``release-1.0``
(``make -j2 handoff`` with the defaults, in the release checkout after its
``make signoff``; about 11 min, 10:56:27 to 11:07:21 UTC), except where a
paragraph names run ``full-pass``.

Outline and pins
~~~~~~~~~~~~~~~~

Every signal pin sits on the block's edge, and the supply pins cover the
block on M7 (Power). The block routes on M1 to M7 and leaves M8 and M9 to
the top. The abstract's obstructions cover M1 to M7 over the
span of the block's shapes (y 0.07 to 129.84 um, the whole width), less a
notch one routing pitch around each pin, so the top reaches a pin from
outside the edge and crosses the block on M8 and M9 only. The writer also
covers the six threshold-voltage implant layers.

.. Generated by flow/handoff/pin_table.py from the abstract LEF of run release-1.0.

Outline 259.2 x 130.68 um. The table is written by ``flow/handoff/pin_table.py``
from the abstract LEF of run ``release-1.0``; positions are pin centres in um from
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
     - x 0.042, y 76.86
   * - ``w_sob``
     - input
     - west
     - M4
     - x 0.042, y 75.90
   * - ``w_valid``
     - input
     - west
     - M4
     - x 0.042, y 74.94
   * - ``w_data[5:0]``
     - input
     - west
     - M4
     - x 0.042, y 69.18 (bit 0) to 73.98 (bit 5)
   * - ``rst_n``
     - input
     - west
     - M4
     - x 0.042, y 68.22
   * - ``clk_core``
     - input
     - west
     - M4
     - x 0.042, y 65.34
   * - ``tck``
     - input
     - west
     - M4
     - x 0.042, y 62.46
   * - ``test_mode``
     - input
     - west
     - M4
     - x 0.042, y 61.50
   * - ``scan_en``
     - input
     - west
     - M4
     - x 0.042, y 60.54
   * - ``scan_in[7:0]``
     - input
     - west
     - M4
     - x 0.042, y 52.86 (bit 0) to 59.58 (bit 7)
   * - ``scan_out[7:0]``
     - output
     - west
     - M4
     - x 0.042, y 45.18 (bit 0) to 51.90 (bit 7)
   * - ``e_dec[1:0]``
     - output
     - east
     - M4
     - x 259.158, y 66.30 (bit 0) to 67.26 (bit 1)
   * - ``e_valid``
     - output
     - east
     - M4
     - x 259.158, y 65.34
   * - ``e_sob``
     - output
     - east
     - M4
     - x 259.158, y 64.38
   * - ``e_stat``
     - output
     - east
     - M4
     - x 259.158, y 63.42
   * - ``VSS``
     - ground
     - all
     - M7
     - 24 stripes 0.544 um wide, x 3.08 to 251.48, y 1.07 to 129.61
   * - ``VDD``
     - power
     - all
     - M7
     - 24 stripes 0.544 um wide, x 3.72 to 252.12, y 1.07 to 129.61

Clock entry
~~~~~~~~~~~

``clk_core`` enters on M4 at the middle of the west edge (y 65.34 um).
``tck`` enters on the same edge and reaches the same trees through the
block's clock source select. The top needs it in shift mode only.

Your tree balances the 64 copies at their ``clk_core`` pins. Every copy is
the same layout, so the insertion below the pin is the same in each. Add it
to your arrival at a pin to find the arrival at that copy's registers, from
which the port budgets count.

The views of this page are built from run ``release-1.0``. Their Liberty
models give the insertion of ``clk_core`` from the pin to the registers,
without derates, as clock tree path arcs: 252.2 to 366.1 ps for a rising
edge at SS (270.8 to 401.4 ps falling), 161.1 to 273.3 ps at FF (165.1 to
298.5 ps falling). With the SDC's derates the mean arrival at the block's
registers is 279.9 ps at SS and 198.1 ps at FF, as sign-off's run
``release-1.0`` measured it, and the hand-off's reference arrivals give the
same means (279.942 ps and 198.095 ps, Port budgets and their reference).

The project's clock report on the extracted final database of run
``release-1.0`` (``6_final.odb`` with ``6_final.spef``) gives the insertion
of the three trees below. The figures are late arrivals with the SDC's
derates, counted from the ``clk_core`` port
(``runs/reports/release1_final_clocks_ss.txt``, ``_tt.txt`` and
``_ff.txt``). Its ``clk_core`` mean, 302.5 ps at SS and 213.8 ps at FF, lies
above sign-off's.

.. list-table:: Insertion in ps, mean (min to max) over all sinks, run ``release-1.0``, extracted final database
   :header-rows: 1

   * - Clock
     - Sinks
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 2,370
     - 302.5 (286.2 to 328.0)
     - 244.1 (229.2 to 262.6)
     - 213.8 (199.4 to 230.0)
   * - ``clk_div2``
     - 6,932
     - 346.3 (313.4 to 389.1)
     - 276.8 (253.3 to 322.6)
     - 240.4 (220.6 to 289.2)
   * - ``clk_div4``
     - 1,964
     - 333.8 (304.4 to 351.3)
     - 270.7 (247.5 to 291.0)
     - 238.2 (218.2 to 261.5)

The specification's limits are 350 ps for ``clk_core`` and 420 ps for the
divided clocks, and every sink is within them at each corner. At the
crossings inside the block the skew is the capture register's arrival less
the launch register's, against the specification's 80 ps, which every pair
meets:

.. list-table:: Skew at crossing register pairs in ps, run ``release-1.0``, extracted final database
   :header-rows: 1

   * - Launch to capture
     - Pairs
     - SS
     - TT
     - FF
   * - ``clk_core`` to ``clk_div2``
     - 185
     - +5.9 to +70.4
     - +3.5 to +50.9
     - +2.2 to +40.0
   * - ``clk_core`` to ``clk_div4``
     - 1,367
     - +9.8 to +54.3
     - +6.1 to +41.6
     - +4.1 to +36.0
   * - ``clk_div2`` to ``clk_core``
     - 1,962
     - -49.0 to -10.4
     - -36.1 to -9.2
     - -30.5 to -8.5
   * - ``clk_div4`` to ``clk_core``
     - 247
     - -51.0 to -5.3
     - -38.7 to -1.6
     - -32.7 to +0.5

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
(outputs) that arrival:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - SS: reference arrival, SDC value
     - FF: reference arrival, SDC value
   * - west inputs, ``-max``
     - 470 ps
     - 301.823 ps late; 771.823 ps
     - 213.476 ps late; 683.476 ps
   * - west inputs, ``-min``
     - 0 ps
     - 258.061 ps early; 258.061 ps
     - 182.713 ps early; 182.713 ps
   * - east outputs, ``-max``
     - 425 ps
     - 301.823 ps late; 123.177 ps
     - 213.476 ps late; 211.524 ps
   * - east outputs, ``-min``
     - 0 ps
     - 258.061 ps early; -258.061 ps
     - 182.713 ps early; -182.713 ps

In run ``release-1.0`` the reference register is
``u_hist/z_lane[1][0]$_DFFE_PP_`` at SS and
``u_frm/cfg_tap[48]$_SDFFE_PN0P_`` at FF (``MANIFEST.txt``, reference
arrivals of the port budgets). The functional SDC applies the same budgets
to the test ports (``scan_in``, ``scan_out``), as the project's SDC does. In
shift mode every port has 5 ns each side of ``tck``, counted from
``u_clk/source_phase[0]$_DFF_P_``: 286.851 ps late and 252.229 ps early at
SS, 174.243 and 153.645 ps at FF, with a mean of 271.600 ps at SS and
165.793 ps at FF. Sign-off's run ``release-1.0`` measures the mean ``tck``
arrival at 306.4 ps at SS and 215.0 ps at FF. The shift SDC's delays
therefore count from an arrival about 35 ps earlier than sign-off's mean at
SS and about 49 ps earlier at FF; against 5 ns budgets this moves no result.
The cause of this difference was not examined on run ``release-1.0``. In run
``full-pass`` the difference had the other sign (52 ps later at SS) and came
from the integrated clock gates' clock-to-out arcs, which sign-off's timing
read without their ``when`` condition. For ``clk_core`` the hand-off's means
equal sign-off's at both corners.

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
  model's checks.
- It drops the checks against a clock generated inside the block. The
  writer's session therefore times every register from ``clk_core``'s port,
  and takes the divided clocks' extra setup uncertainty (20 ps for
  ``clk_div2``, 50 ps for ``clk_div4`` over ``clk_core``'s 30 ps) off the
  early clock arrival at their root gates, so that the checks against their
  registers carry it. The top times every port against ``clk_core`` alone.

The models were timed against the port budgets above, as the top would time
them, and compared port by port with the flat database at the same corner
(``flow/handoff/check_model.py``, tolerance 10 ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, all ports, and hold, inputs
     - Hold at the east outputs (not judged)
   * - SS
     - 41 slacks; model less flat -5.6 to +5.7 ps
     - +13.5 to +14.1 ps (flat 83.9 to 124.5 ps)
   * - FF
     - 41 slacks; model less flat -2.5 to +1.8 ps
     - +8.7 to +9.1 ps (flat 39.0 to 57.2 ps)

Both checks of run ``release-1.0`` pass. The largest differences are +5.7 ps
at SS (``w_cfg`` setup) and -2.5 ps at FF (``rst_n`` setup), against the
tolerance of 10 ps. They are at ``rst_n``, ``w_cfg`` and ``w_valid``, the
inputs with the longest wire from their pin (20 to 40 ps at SS in run
``full-pass``; not measured on run ``release-1.0``): the model's
checks are single numbers written for an ideal input edge, and do not follow
the driver's edge along that wire. At the outputs the model holds one clock-to-output
delay per arc, the late path's, so its early arrival is that of the late
path; the hold slacks at the east outputs are the flat figures above.

Parasitics
~~~~~~~~~~

One SPEF serves SS and FF: the kit has one set of extraction rules, and
sign-off's extraction of the final database wrote identical files for SS, TT
and FF (run ``release-1.0``, ``MANIFEST.txt``). ``anthem_mlse.spef`` is that
extraction. In run ``full-pass`` the flow's ``6_final.spef`` was written
before the final names stage: on the final database 8 port-buffer drivers
found no parasitics and 8 were partly annotated, and ``check_parasitics.py``
failed on it; the two files held the same resistances and capacitances under
the other names. That comparison was not repeated on run ``release-1.0``.
The file's divider is ``|``, so that the block's flat names, which hold
``/``, read as they are. In run ``release-1.0`` the check finds 16 drivers
without a load at SS and at FF, which need no parasitics (915 in run
``full-pass``: dummy clock loads and unused SRAM outputs).

Latency
~~~~~~~

From a block's last sample to its last decision: 1,088 core cycles in every
block (sign-off's bench and gate-level simulation of run ``release-1.0``, 24
of 24 gate-level runs pass; ``MANIFEST.txt`` repeats the figure, least 1,088
and most 1,088). The first decision comes 1,152 cycles after ``w_sob``.

Checks
~~~~~~

``make handoff`` stops when one of these fails; each writes its lines to
``checks/`` in the output folder. ``tests/test_handoff_checks.py`` runs each
on good and bad cases in ``tests/cases/handoff``. Each was seen to fail on a
bad copy of a view of run ``full-pass``: a renamed and a moved pin, an SDC
with a misspelt port, the flow's own SPEF, a model with one setup value moved
by 20 ps (``runs/reports/handoff_full_pass_bad_inputs.txt``). These
demonstrations were not repeated on the views of run ``release-1.0``.

.. list-table::
   :header-rows: 1

   * - Check
     - What passes (run ``release-1.0``)
   * - ``flow/handoff/check_pins.py``
     - 8 of 8 checks: LEF pins, netlist ports with and without supplies (35
       and 37), both models' pins and the 37 GDS pin labels agree in name
       and direction; the 83 GDS pin shapes sit at the LEF's positions;
       outline 259.2 x 130.68 um in both; obstructions on M1 to M7 and on no
       pin
   * - ``flow/handoff/check_sdc.py``
     - each of the four SDC files sources nothing and loads on the final
       netlist in OpenSTA with no warning (3 clocks in each functional file,
       ``tck`` in each shift file)
   * - ``flow/handoff/check_parasitics.py``
     - the SPEF names no net or pin the database lacks and annotates every
       driver with a load, at SS and FF (16 drivers without a load)
   * - ``flow/handoff/check_model.py``
     - the table above
