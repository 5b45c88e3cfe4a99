ANTHEM-MLSE microarchitecture
=============================

This page gives the units of ``anthem_mlse``, the signals between them and the
timing contract of each interface. The function itself is in the
specification. Every unit is one SystemVerilog module in ``rtl/``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_clk``
     - ``anthem_clk``
     - source, core
     - clock source select, three root gates, divider counter, reset release
   * - ``u_frm``
     - ``anthem_frm``
     - core
     - framing, packet decode, configuration registers, framing errors
   * - ``u_ffe``
     - ``anthem_ffe``
     - core
     - tap delay line with sub-block masking, products, adder tree, taps
   * - ``u_pf``
     - ``anthem_pf``
     - core to div2
     - pairs of z into the half-rate domain, post-filter, split to A and B
   * - ``u_vit_a``, ``u_vit_b``
     - ``anthem_vit``
     - div2
     - input buffer, branch metrics, ACS, survivors, traceback, reversal
   * - ``u_out``
     - ``anthem_out``
     - core
     - release schedule, decision and record words, east register stage
   * - ``u_hist``
     - ``anthem_hist``
     - core to div2
     - history rings of x and z, reads in decision order
   * - ``u_lms``
     - ``anthem_lms``
     - div4, core
     - tap bank, per-block settings, gradients, counters, status
   * - ``u_surv_a0`` ... ``u_hist_z1``
     - ``anthem_sram_256x32``
     - div2
     - wrapper of one ``fakeram7_256x32`` (instance ``u_macro``)

Wrappers: ``anthem_clock_gate`` (integrated clock gate: latch and AND in RTL,
mapped to ``ICGx1_ASAP7_75t_R`` by synthesis) and ``anthem_clock_mux``
(source select, mapped to a kit cell by synthesis). No other unit names a kit
cell.

Clock and phase conventions
---------------------------

``clk_core_g``, ``clk_div2`` and ``clk_div4`` are the three gated roots.
``div_phase[1:0]`` is a core-domain register from ``u_clk``. A ``clk_div2``
rising edge starts each core cycle with ``div_phase[0] = 0``, and a
``clk_div4`` edge each core cycle with ``div_phase = 0``.

Core to divided
   A core register that a divided domain must see exactly once rises in some
   core cycle and stays high through the next cycle with ``div_phase[0] = 1``
   (div2) or ``div_phase = 3`` (div4). It falls on the edge that ends that
   cycle, which is the divided edge that captures it. Data that goes with it
   holds through the same edge.

Divided to core
   A divided register changes only on a divided edge. A core register that
   must take one value per divided cycle loads it in the core cycle with
   ``div_phase[0] = 0`` (div2) or ``div_phase = 0`` (div4), one core period
   after the divided edge.

Every crossing is a plain register-to-register path timed in one core period.

Signals between units
---------------------

``u_frm`` outputs (core, registered)

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``x_valid``, ``x_data[5:0]``, ``x_index[8:0]``
     - accepted sample and its index in the block; one per cycle inside a
       block
   * - ``x_abort``
     - in-band abort token: the attempt whose samples came before it is
       aborted; it can come in the same cycle as sample 0 of the next attempt
       (early ``w_sob``), and then applies to the earlier samples
   * - ``blk_start``
     - high with sample 0
   * - ``blk_num[1:0]``, ``blk_fe[3:0]``
     - block number and framing errors taken, valid from ``blk_start`` to the
       next ``blk_start``
   * - ``blk_abort``
     - one-cycle pulse when the current attempt is aborted (same cycle as
       ``x_abort``)
   * - ``blk_done``
     - high with sample 511 (the block is complete)
   * - ``cfg_*``, ``cfg_*_wr``, ``cfg_change``
     - configuration values, written-since-last-``w_sob`` flags and any
       change, stable through the div4 edge that follows ``blk_start``; the
       flags clear on that edge
   * - ``start_req4``, ``done_req4``
     - core-to-div4 events for a block start and a block completion, with
       ``blk_num``

The abort travels in band through the datapath: ``u_ffe`` delays ``x_abort``
with the samples (``z_abort``), and ``u_pf`` turns it into ``ya_abort`` or
``yb_abort`` for each decoder that has already received a pair of the aborted
attempt. Pairs of that attempt still queued in ``u_pf`` are deleted. An abort
token that needs its own half-rate slot delays the next attempt's pairs by
one half-rate cycle until the next gap in traffic; the release schedule has
slack for it. A decoder that receives an abort token drops the sub-block it received
last, whether it is still arriving, buffered or in its forward pass. A
sub-block of an earlier complete block is never touched, because its abort
token would have come before the next sub-block.

``u_lms`` outputs

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``tap_next[N][7:0]``
     - core-domain copy of ``bank_j >>> 8``, beside ``u_lms``; holds the
       current block's taps from 12 cycles after ``blk_start`` until the FFE
       has loaded them
   * - ``p_next[7:0]``
     - the current block's ``p``, valid from 12 cycles after ``blk_start``
   * - ``st_*``
     - counters, ``fail`` and ``p`` of the last block whose counters are
       complete, with ``st_valid``; div4 registers

``u_ffe`` loads ``tap_next`` into the register beside each tap when the centre
tap holds sample 0 of a block. It outputs ``z_valid``, ``z_data[7:0]``,
``z_index[8:0]`` and ``z_abort`` in sample order at a fixed latency from
``x``.

``u_pf`` outputs, per decoder (``ya_*`` and ``yb_*``), div2 registers:
``valid``, ``first`` (the pair holds steps 0 and 1), ``pair[17:0]``
(``{y(2i+1), y(2i)}``), ``p[7:0]`` and ``bank`` (``blk_num[0]``) with
``first``, and ``abort`` (in-band token, never in the same cycle as
``valid``). A sub-block's 128 pairs come on consecutive half-rate cycles.

``anthem_vit`` outputs two reversal banks, ``rev0[447:0]`` and
``rev1[447:0]`` (div2 registers). Bank ``b`` receives the decisions of the
sub-block whose block has ``blk_num[0] = b``; the decision of step 16 + i is
at bits ``[2i+1:2i]``. Bank contents of block m are complete by
``LAT_FIRST - 3`` (decoder A) or ``LAT_FIRST + 221`` (decoder B) core cycles
after its ``w_sob``, and unchanged until ``LAT_FIRST + 448``.

``u_out`` reads the reversal banks directly from the core domain at the
release schedule, snapshots ``st_*`` at the start of each release, and sends
the decision stream (``lms_valid``, ``lms_dec[1:0]``, ``lms_step[7:0]``,
``lms_sub``, ``lms_num[1:0]``) to ``u_lms`` and the read start
(``hist_start``, ``hist_num[1:0]``, 12 cycles before the first decision) to
``u_hist``. ``u_hist`` returns ``hist_x`` and ``hist_z`` of each decided step
in the same cycle as its decision on ``lms_dec``.

Measured margins
----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Measured
     - Bound
   * - ``w_sob`` to ``ya_first``
     - 30 to 31 core cycles at N = 31
     - none
   * - decoder A reversal bank complete
     - at most 1036 core cycles after ``w_sob``
     - 1149
   * - decoder B reversal bank complete
     - at most 1292 core cycles after ``w_sob``
     - 1373
   * - first rewrite of a reversal bank
     - at least 1613 core cycles after ``w_sob``
     - 1600
   * - status counters published
     - 1606 to 1611 core cycles after ``w_sob``
     - 1660

These figures come from the unit runs and the integrated bench at 31 taps.
At 23 taps the FFE is 8 cycles shorter, which moves the decoder events 8
cycles earlier; the bench passes at 23 taps with the same schedule.

Size by unit and cell kind
--------------------------

The requirements asked for about 50,000 instances. The planned size is now
the measured one: the synthesized netlist of run ``release-1.0``
(``1_2_yosys.v``, the RTL of ``06fdf4e`` at ``FFE_TAPS`` = 23) has 116,623
standard cells and 8 SRAMs. The miss against 50,000 stays listed in the
``cell_count`` row of ``signoff/pending`` with the breakdown below; the
design is neither padded nor cut to meet it. The final database of the same run
(``6_final.def``) has 118,987 standard cells and 8 SRAMs, with 4,150 taps,
74,672 fill cells and 75,365 decaps left out. The flow of run ``release-1.0``
ran at commit ``06fdf4e``; its ``make signoff`` ran at ``1dfe1bf``. Both
counts come from ``scripts/count_by_unit.py`` of ``1dfe1bf``, run from the
release checkout's root on the results folder of run ``release-1.0`` (7 s and
4 s, one thread):

.. code-block:: sh

   RESULTS=build/flow/results/asap7/anthem_mlse/base
   LEF=$FLOW_HOME/platforms/asap7/lef
   python3 scripts/count_by_unit.py $RESULTS/6_final.def \
     --lef $LEF/asap7sc7p5t_28_L_1x_220121a.lef $LEF/asap7sc7p5t_28_R_1x_220121a.lef \
           $LEF/asap7sc7p5t_28_SL_1x_220121a.lef $LEF/fakeram7_256x32.lef
   python3 scripts/count_by_unit.py $RESULTS/1_2_yosys.v

Yosys ``stat`` (Yosys 0.69) on the synthesized netlist of run ``release-1.0``
gives the same count in every unit. The table takes the script's ``cells`` and
``via nets`` columns as Final and Joined by nets and the netlist's ``cells``
as Synthesized, and leaves out the script's ``muxes`` column (0 in both
counts) and ``macros`` column (the 8 SRAMs).

.. list-table:: Standard cells of the final database by unit and kind (run ``release-1.0``)
   :header-rows: 1

   * - Unit
     - Registers
     - Arithmetic
     - Buffers, inverters
     - Clock
     - Hold
     - Other
     - Final
     - Joined by nets
     - Synthesized
   * - ``u_clk``
     - 15
     - 1
     - 20
     - 15
     - 15
     - 24
     - 90
     - 31
     - 58
   * - ``u_frm``
     - 308
     - 9
     - 369
     - 25
     - 65
     - 728
     - 1,504
     - 112
     - 1,698
   * - ``u_ffe``
     - 1,003
     - 3,073
     - 1,419
     - 108
     - 211
     - 6,034
     - 11,848
     - 350
     - 11,973
   * - ``u_pf``
     - 183
     - 306
     - 226
     - 46
     - 144
     - 911
     - 1,816
     - 206
     - 1,679
   * - ``u_vit_a``
     - 3,343
     - 5,878
     - 5,262
     - 654
     - 271
     - 16,886
     - 32,294
     - 1,006
     - 32,202
   * - ``u_vit_b``
     - 3,343
     - 5,857
     - 5,368
     - 575
     - 236
     - 16,927
     - 32,306
     - 896
     - 32,234
   * - ``u_out``
     - 210
     - 28
     - 213
     - 33
     - 2
     - 1,695
     - 2,181
     - 50
     - 2,375
   * - ``u_hist``
     - 411
     - 8
     - 356
     - 110
     - 581
     - 499
     - 1,965
     - 718
     - 1,359
   * - ``u_lms``
     - 2,446
     - 3,980
     - 5,086
     - 441
     - 1,115
     - 20,735
     - 33,803
     - 1,632
     - 33,036
   * - top level
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 9
   * - SRAMs
     - 0
     - 0
     - 152
     - 11
     - 1,017
     - 0
     - 1,180
     - 1,167
     - 0
   * - Total
     - 11,262
     - 19,140
     - 18,471
     - 2,018
     - 3,657
     - 64,439
     - 118,987
     - 6,168
     - 116,623

By kind, the synthesized netlist has 11,262 registers, 19,140 arithmetic
cells, 21,765 buffers and inverters, 173 clock gates and 64,283 other cells.
Registers and arithmetic cells are the same in both. The flow added 3,657
hold buffers and 1,845 clock-tree cells, and took out 3,294 buffers and
inverters net of its repair buffers. The hold column counts the buffers of
both hold ECOs: 3,646 ``eco_hold_*`` after the tree and 11
``eco_route_hold_*`` on the routed database. The routed ECO's 10 slew buffers
(``eco_route_slew_*``, ``BUFx12f``) count as buffers. In ``u_lms`` the
quarter-rate gradient bank (``u_grad``) has 20,115 synthesized cells. The two
decoders and ``u_lms`` hold 83% of the final cells.

Kinds, by master without its ``_ASAP7_75t_`` suffix, and by instance name:

- Registers: ``DFF*`` and ``SDF*`` (latches ``DHL*`` and ``DLL*`` would count
  here; the design has none).
- Arithmetic: ``FA*``, ``HA*``, ``MAJ*``, ``XOR*`` and ``XNOR*``. The
  design uses ``XOR2x2``, ``XOR2x1``, ``XNOR2x2``, ``XNOR2x1`` and ``MAJx2``.
- Multiplexers: ``MUX*``. The kit has no such cell, so the column is 0 and is
  left out of the table.
- Buffers and inverters: ``BUF*``, ``INV*``, ``HB*`` and ``CKINVDC*``, other
  than clock and hold cells. The routed ECO's slew buffers
  (``eco_route_slew_*``) count here.
- Clock: instances named ``clkbuf*``, ``clkload*``, ``clock_*`` and
  ``delaybuf*``, and every ``ICG*``. In run ``release-1.0`` all 1,845
  clock-tree cells are ``clock_*`` cells: the source chain, the trees of
  ``clk_core``, ``clk_div2`` and ``clk_div4``, and 612 balance buffers. No
  cell is named ``clkbuf*``, ``clkload*`` or ``delaybuf*``.
- Hold: instances named ``eco_hold_*`` (hold ECO after the tree) and
  ``eco_route_hold_*`` (hold ECO on the routed database).
- Other: every other kit cell, ties included.

Units: a cell belongs to the unit that begins its instance name. Standard
cells named inside an SRAM wrapper count in the SRAMs row. A cell whose
name holds no unit was made by the flow: hold buffers, clock-tree cells, port
and repair buffers (6,168 in the final database). It joins the unit of most
of its load pins, and a chain or tree of such cells is followed from its loads
back to its root. A cell whose loads reach no unit joins the unit of most of
the pins that drive it: 46 cells, namely the 8 ``scan_out`` gates, their 8
port buffers, 5 output port buffers and 25 repair buffers. A tie goes to the
unit listed first. No cell of the final database is left at top level.
"Joined by nets" counts the cells placed in a unit this way. The SRAMs row
holds the cells in front of SRAM pins: 152 buffers (13 of them named inside
the wrappers), 1,017 hold buffers and 11 clock-tree cells (the eight
``clk_div2`` macro leaves, one ``clk_div2`` branch and two balance buffers).
The eight SRAMs themselves are not in the table. In the synthesized netlist
the top level holds one tie and the eight buffers that drive ``scan_out``
to 0.
