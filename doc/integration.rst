ANTHEM-MLSE integration notes
=============================

The DSP top places 64 copies of ``anthem_mlse``, 32 per carrier. Each copy
takes its samples from the carrier's distributor on the west edge and sends
its decisions to the reassembly mux on the east edge. This page gives what
the top needs beyond the port list in the interface specification.

Clock and reset
---------------

``clk_core`` enters at mid-height on the west edge and feeds the block's own
clock source select and root gates. The top drives it from the DSP clock tree
and balances it to the engines' pins. The block's port budgets count from the
mean arrival of ``clk_core`` at its own registers, so the top times the west
and east buses to that arrival.

``rst_n`` is synchronous to ``clk_core``. After it rises the block ignores the
west port for 24 cycles. Latency is fixed from every ``w_sob``, whatever the
phase of the block's divider, so the reassembly mux needs no per-engine
adjustment: each block's first decision comes 1152 cycles after its
``w_sob`` and its last decision 1088 cycles after its last sample.

Test
----

``test_mode`` selects ``tck`` as the source of all three trees. ``scan_en``
opens every clock gate. Eight scan chains run from ``scan_in`` to
``scan_out``, each within one clock tree. In functional mode ``scan_out`` is
0. The chains are stitched in the layout in the next pass; until then
``scan_out`` is tied low.

Views
-----

The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC for
both modes) are built by ``make signoff``. They do not exist yet: the design
has not been routed.
