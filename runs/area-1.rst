Run area-1: slow units mapped by &nf, decoder submodules flattened
===================================================================

Placement trial of the area plan's flow rows F1 and F2 (ANTHEM-MLSE
microarchitecture, Area plan for release 1.1) on release 1.0's RTL: the
synthesis of ``flow/synth.tcl`` with ``flow/abc_area_nf.script`` for the
slow units and the decoder submodules flattened, then the project's
floorplan and ORFS placement at 4 threads, in a separate checkout. The
flow is otherwise that of commit ``8ddcc8e``.

Synthesis
---------

``scripts/count_by_unit.py`` on each ``1_2_yosys.v`` (standard cells):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0 (rebuild of ``08ec34c``)
     - F1
     - F1 and F2
   * - ``u_vit_a``
     - 32,202
     - 25,732
     - 23,402
   * - ``u_vit_b``
     - 32,234
     - 25,765
     - 23,389
   * - ``u_lms``
     - 33,036
     - 22,730
     - 22,730
   * - ``u_ffe``
     - 11,973
     - 11,973
     - 11,985
   * - other units and top
     - 7,178
     - 7,178
     - 7,178
   * - Total
     - 116,623
     - 93,378
     - 88,684

Yosys ``stat`` gives 16,868 um2 of cells and SRAMs for release 1.0 and
14,206 um2 with F1 and F2. Each synthesis took about 6 minutes.

Placement
---------

``flow/floorplan.py`` sized the die at 54% from the new netlist: 238.68 x
120.42 um (28,742 um2) against release 1.0's 259.2 x 130.7 um. After
placement: 85,320 instances (``scripts/count_cells.py``; taps and fill
left out), 53.6% utilization, SLVT 8.8% of cells.

Worst setup slack per clock pair at SS, placement estimate, ideal clocks
(``flow/report_timing.tcl``), against the placement of the clean ``make
ci`` at ``1282e9b`` (``runs/reports/place_timing_ss.txt``; the RTL then had
the units of release 1.0, mapped as in release 1.0; the release run itself
kept no placed timing table):

.. list-table::
   :header-rows: 1

   * - Launch, capture
     - Run area-1 (ps)
     - ``make ci`` at ``1282e9b`` (ps)
   * - ``clk_core``, ``clk_core``
     - 241.8
     - 205.6
   * - ``clk_core``, ``clk_div2``
     - 235.1
     - 225.9
   * - ``clk_core``, ``clk_div4``
     - 214.8
     - 204.1
   * - ``clk_div2``, ``clk_core``
     - 448.2
     - 422.3
   * - ``clk_div2``, ``clk_div2``
     - 265.7
     - 304.8
   * - ``clk_div4``, ``clk_core``
     - 627.2
     - 627.6
   * - ``clk_div4``, ``clk_div4``
     - 1713.6
     - 1570.5
   * - inputs, outputs
     - 251.6, 257.7
     - 243.1, 301.5
   * - hold, all
     - 11.4
     - 11.4

The decoders lose 39.1 ps at placement (304.8 to 265.7) and keep 265.7 ps
of slack at 1,882 ps. The change is judged fit for the flow; the RTL rows of
the plan follow on top of it.

Not run: clock trees, routing and sign-off of this netlist.
