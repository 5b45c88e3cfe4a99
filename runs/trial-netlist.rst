Trial netlist runs
==================

Four runs took the full-size RTL from its first synthesis to placement. All
timing figures are at SS (0.63 V, 100 C) with 5% OCV, the specification's
uncertainties, scan flops and clock gates in, placement parasitics and ideal
clocks, from ``flow/report_timing.tcl``. Threads: 4 for synthesis, 8 for
placement.

First count
-----------

The first synthesis at 31 taps (``synth-31-speed``, 11 min) gave 134,661
standard cells, SRAMs apart. By unit: two decoders at 39,000 each, the
adaptation unit at 34,000, the FFE at 15,000, the rest 8,000. The plan had
50,000. No tap count of the accepted range reaches it, so ``FFE_TAPS`` was set
to 23, the nearest, and the model and vectors were regenerated.

Mapping the slow units for area
-------------------------------

``place-23-speed`` met timing with +206 ps to spare, but placed 29.2% of its
cells in SLVT against a limit of 32%: the speed script of ABC maps every unit
for the core period and picks SLVT wherever it is faster. The decoders run at
1882 ps and the gradient bank at 3765 ps. The synthesis script now maps those
units with yosys's Brent-Kung adders and ABC's area script at their own
period, without SLVT, and keeps the Kogge-Stone map and the speed script for
the core-clock units.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-23-speed
     - trial-place
   * - synthesized cells
     - 123,748
     - 116,633
   * - placed instances
     - 117,729
     - 113,225
   * - core
     - 262.44 x 131.22 um
     - 257.04 x 128.52 um
   * - SLVT share
     - 29.2%
     - 6.6%
   * - worst setup slack
     - +206 ps
     - +196.3 ps
   * - worst hold slack
     - +6 ps
     - +9.4 ps

Synthesis took 5 min 36 s instead of 10 min 32 s. Placement took 17 min 49 s
(global placement with timing-driven resizing, legalization).

Worst paths
-----------

``runs/reports/trial_place_timing_ss.txt`` has the table per clock pair and
``runs/reports/trial_place_paths_ss.txt`` the worst path of each pair. The
worst core path runs from the divider phase register through ``u_pf``'s
pairing queue (+218.2 ps). The worst half-rate path runs from the branch
metric register through the ACS into the survivor write register
(+302.2 ps). The worst crossing is the reset release into the quarter-rate
domain (+196.3 ps).

What was not run
----------------

Clock trees, hold repair on built trees, scan stitching and routing. The
slack above uses ideal clocks: skew at the crossings is not in it.
