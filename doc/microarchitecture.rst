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

Size with the spare cells (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds 1,983 spare cells (Spare cells (release 1.3)): logic for
metal-only ECOs, which serves no function until an ECO connects it. They
are counted on a line of their own. ``scripts/count_by_unit.py`` on the
frozen final database of run ``release-1.4`` (commit ``c6d0a47``) puts a
cell in the spares row by its name (``spare_*``) and, like every flow cell
without a unit, joins to it the 21 hold buffers on the scan links that
start at spare flops (2,004 in the row). The design's own cells are the
other rows: 78,775 standard cells and 8 SRAMs, against 78,799 in release
1.1. Taps (3,558), fill (46,603) and decaps (51,340) are left out.

.. list-table:: Standard cells of the frozen final database by unit and kind, with the spare cells (run ``release-1.4``, commit ``c6d0a47``)
   :header-rows: 1

   * - Unit
     - Registers
     - Arithmetic
     - Buffers, inverters
     - Clock
     - Hold
     - Other
     - Final
   * - u_clk
     - 18
     - 1
     - 20
     - 13
     - 16
     - 26
     - 94
   * - u_frm
     - 308
     - 9
     - 374
     - 35
     - 46
     - 728
     - 1,500
   * - u_ffe
     - 1,003
     - 2,952
     - 1,292
     - 94
     - 12
     - 6,054
     - 11,407
   * - u_pf
     - 183
     - 279
     - 223
     - 49
     - 106
     - 941
     - 1,781
   * - u_vit_a
     - 3,325
     - 6,028
     - 2,523
     - 660
     - 337
     - 7,068
     - 19,941
   * - u_vit_b
     - 3,325
     - 5,955
     - 2,524
     - 625
     - 291
     - 7,066
     - 19,786
   * - u_out
     - 210
     - 28
     - 197
     - 35
     - 3
     - 1,696
     - 2,169
   * - u_hist
     - 411
     - 7
     - 346
     - 56
     - 286
     - 497
     - 1,603
   * - u_lms
     - 2,408
     - 4,175
     - 3,001
     - 343
     - 960
     - 8,861
     - 19,748
   * - SRAMs
     - 0
     - 0
     - 159
     - 9
     - 578
     - 0
     - 746
   * - Spares
     - 111
     - 96
     - 528
     - 14
     - 7
     - 1,248
     - 2,004
   * - Total
     - 11,302
     - 19,530
     - 11,187
     - 1,933
     - 2,642
     - 34,185
     - 80,779

Area plan for release 1.1
-------------------------

Release 1.0 has 116,623 synthesized standard cells and 118,987 in the final
database against the requirements' plan of about 50,000. The plan below
recovers area without a change at the ports, in the function (bit-true to
the model), in the fixed latency of 1,088 core cycles or in the throughput of
one sample per core cycle. ``FFE_TAPS`` stays at 23.

What sets the size
~~~~~~~~~~~~~~~~~~

Counts of the synthesized netlist of a rebuild of release 1.0 (commit
``08ec34c``, 116,623 cells, equal to run ``release-1.0``) by submodule, with
each combinational cell shared among the register groups and ports that its
fan-out reaches:

- The slow units were mapped by ORFS's ``abc_area.script``, whose ``map``
  step gives about 1.8 times the cells of ABC's ``&nf`` mapper on the same
  logic at the same period: 584 cells against 320 for the 9 x 6 gradient
  product, 807 against 401 for an 8 x 9 post-filter product.
- Each decoder (32,202 cells) holds ``u_acs`` 15,452 (64 candidate adders of
  18 bits, 96 modulo compares, 288 path-metric flops), ``u_traceback`` 6,701
  (the two 448-bit reversal banks cost 896 flops, 2,821 cells of addressed
  write logic and 608 port inverters), ``u_bm`` 5,537 and ``u_buffer`` 4,086
  (1,170 storage flops, a 65:1 read multiplexer of 2,516 cells). Every flop
  has only a QN output, so every register bit that leaves a kept submodule
  costs an inverter: 1,662 in each decoder.
- ``u_lms`` (33,036) holds ``u_grad`` 20,115: 23 multiply-accumulates of
  about 584 + 270 cells that cannot share a multiplier, since a gradient step
  comes every ``clk_div4`` cycle. The bank update (23 subtract-and-saturate
  units and the bank's hold multiplexers) is mapped for core speed with 2,391
  SLVT cells; the four post-filter lanes of ``u_stats`` take 3,314.
- Register widths match the ranges that the specification derives, with one
  exception: the path metrics. Their spread is at most 48,962 after a step
  and 55,773 between compared candidates (a bound over every y in [-256,
  255]; the branch metric is affine in y plus a term below 1, so a path
  sum's spread peaks at the corners of the y box). Both are below 2^16, so
  a modulo order on 17 bits decides every compare as the 18-bit one does.

Changes
~~~~~~~

Cells saved are differences between synthesis runs of the same set-up.
"Flow" figures are the full ``make synth`` of ``flow/synth.tcl`` with the
change; RTL figures come from a stand-alone copy of the slow-unit synthesis
on the unit alone (release 1.0 RTL through it is within 0.3% of the flow's
count per unit) and carry about 1,000 cells of mapping noise each. Timing
is at SS, at the unit's own period, with scan flops, clock gates, OCV and
uncertainty, after global placement (placement trial ``area-1``) where the
table says so, else without wires.

.. list-table:: Area plan for release 1.1
   :header-rows: 1
   :widths: 6 30 12 26 26

   * - Id
     - Change
     - Cells saved
     - Timing at the unit's period (SS)
     - Ports, latency, function
   * - F1
     - Slow units (decoders at 1,882 ps, ``u_grad`` and ``u_stats`` at
       3,765 ps) mapped by ABC's ``&nf`` with the same buffering and sizing
       steps (``flow/abc_area_nf.script``), still without SLVT.
     - 23,245 (flow: 116,623 to 93,378; decoders 6,470 each, ``u_lms``
       10,306)
     - without wires: ``u_grad`` 790.9 to 974.7 ps, ``u_stats`` 1,400.6 to
       1,586.6 ps of 3,765; decoders: see ``area-1``
     - unchanged; logic mapping only
   * - F2
     - Decoder submodules flattened into ``anthem_vit`` in synthesis: the
       port inverters go and ABC maps the decoder in one pass.
     - 4,694 (flow, with F1: 93,378 to 88,684)
     - see ``area-1``
     - unchanged; cell names below ``u_vit_a`` and ``u_vit_b`` lose the
       submodule level
   * - V1
     - Reversal banks as shift registers: each bank shifts in two decision
       bits per traceback step instead of an addressed write; one enable and
       one clock gate a bank.
     - about 2,400 a decoder (stand-alone, release mapping)
     - removes the write decode from the bank's D path
     - the final bank contents are equal; a bank differs only inside its
       write window, which ``u_out`` never reads (Measured margins)
   * - V2
     - Path metrics, candidates, compares and the traceback's best-state
       search on 17 bits, modulo 2^17.
     - 1,400 to 1,500 a decoder (stand-alone, flattened)
     - one carry bit less in the ACS loop
     - equal decisions: spread bound 55,773 < 2^16; the specification
       (Add-compare-select) says so; the model stays at 18 bits
   * - V3
     - ``metric_first`` registered one stage earlier in ``u_bm`` and copied
       for its 288 loads.
     - adds 4 flops
     - takes the 288-load net out of the ACS path that bound the decoder in
       run ``full-pass`` (+304.8 ps at placement, of which about 390 ps was
       that net's buffering); 272 loads at 17 bits
     - unchanged
   * - L1
     - Gradient products from radix-4 Booth digits of x, with e, 2e, -e and
       -2e formed once for the 23 taps.
     - 1,552 with F1
     - ``u_grad`` 960.6 ps without wires (with L2 to L5)
     - unchanged; outputs equal in 200,000 random cycles
   * - L2
     - Post-filter sign term of ``u_stats`` in one sum with Booth digits of
       e_z(n-1); the sign and zero tests read the sum.
     - 524 with F1
     - ``u_stats`` 1,714.0 ps without wires
     - unchanged; outputs equal in 300,000 cycles
   * - L3
     - Bank loaded through a per-tap enable that includes the reset, so that
       synthesis infers 23 clock gates in place of hold multiplexers on 368
       bits.
     - 577
     - the gate enables come from core registers within one core period
     - unchanged
   * - L4
     - Bank update (subtract and saturate) in a quarter-rate submodule
       mapped for area.
     - 165; SLVT cells of ``u_lms`` 2,556 to 250
     - bank D 492 to 771 ps without wires, of 3,765
     - unchanged
   * - L5
     - Error ring of floor(C/4) + 1 entries, C = (``FFE_TAPS`` - 1) / 2,
       rounded up to a power of two of at least 4: four entries with 2-bit
       pointers at 23 taps, where the step schedule keeps at most three in
       use (ECO 3, The two mends).
     - 132
     - shorter read multiplexer
     - unchanged
   * - H1
     - Hold buffers at their cause (Hold buffers and balance buffers, below).
     - modelled: 887 at the SRAMs, 1,264 from the ECO's margins, 600 at
       crossings; the rows overlap
     - setup guard for port-driven scan inputs
     - unchanged
   * - C1
     - Balance buffers only where the 80 ps skew limit needs them (below).
     - 23 in ``clk_core``; ``clk_div2`` and ``clk_div4`` need theirs until
       their late subtrees are mended
     - skew within each clock and at crossings
     - unchanged
   * - K1
     - Divider defined by a power-up reset alone (design review DR-12): it
       is cleared on the first low sample of a reset, as in release 1.0, and
       held at 0 from the fifth consecutive low sample on (a four-sample
       history of ``rst_n`` replaces ``reset_low_seen``). Resets of 1 to 4
       cycles keep release 1.0's edges, which the locked bench checks; a
       longer one stops the divided clocks until r+1. A first form that
       cleared on every low sample failed the locked bench's divider check
       (``test=reset``, 6,262 errors) and was dropped.
     - adds 7 cells (58 to 65 in the flow's synthesis)
     - the gate enables come from the source-clock registers as before
     - release on r+20 after a reset of 5 cycles or more; ``PORT_READY``
       (r + 24) and the latency of 1,088 stay; the east port registers take
       the core reset (AR-1); a power-up reset of 8 cycles defines the
       divider in a four-state run of the netlist (4 pass, 3 fail)

Hold buffers and balance buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read on the rebuild of release 1.0 (``4_1_cts.odb`` before the hold ECO,
``4_2_hold_ss.odb`` after it, at FF and SS with the placement estimate).
Savings come from a model that re-applies ``flow/eco_hold.tcl``'s sizing
rules (3,644 buffers against 3,646 placed, 1,693 of 1,699 chain lengths
equal), not from rebuilt layouts.

- ``scan_in[7]`` to its first flop (``u_lms/u_grad/gradient[78]`` SI) misses
  hold by 98.2 ps at FF before the ECO, from five parts: the port's
  reference register is chosen before the parasitics are loaded (9.5 ps),
  the reference clock's early arrival with no pessimism removal on a port
  path (15.5 ps), the ``clk_div4`` mean later than the ``clk_core`` mean
  (22.2 ps), ``flow/scan_reorder.tcl`` heading the chain with the latest
  leaf (26.1 ps) and the capture clock's late arrival (21.3 ps). The SDFH
  model has an SI setup arc without a condition, which func mode times;
  ``flow/eco_hold.tcl`` gives scan inputs no setup guard, so the 12 buffers
  made this the worst func setup path (+84.2 ps at SS). Fixes: read the
  constraints after the parasitics in the ECO, head each chain with a flop
  near the port clock's mean, and guard port-driven SI pins for setup.
- Core-to-divided crossings carry 1,326 of the 3,646 buffers: the divided
  trees' means are 20.8 and 22.2 ps later than ``clk_core``'s at FF. Making
  the late subtrees earlier would save about 600 in the model.
- SRAM inputs carry 1,015: the model's flat 50 ps hold and late SRAM clocks
  (``u_surv_b0`` and ``b1`` sit behind a 151 um root-to-tap wire). Clocking
  each SRAM as early as the ``clk_div2`` skew allows saves 887 in the model;
  the read-path hold (at least 60 ps at FF) bounds the shift.
- The ECO's margins of 10 and 20 ps on the estimate account for 1,264
  buffers; the estimate's error against the final extraction on these
  endpoints is -0.6 ps at the median and -10.5 ps at the 5th percentile, and
  the routed ECO takes the tail.
- Balance buffers: 23 in ``clk_core``, 496 in ``clk_div2``, 93 in
  ``clk_div4``. With them removed, skew at SS is 62.5, 100.2 and 78.3 ps
  (50.2, 52.2 and 50.8 with them): ``clk_core``'s are not needed,
  ``clk_div2`` needs most of its own, ``clk_div4`` is at the limit. The
  cause is subtrees fed by unbuffered wires of 80 to 163 um from the die
  centre (58 to 87 ps, up to 264 ps of slew at SS); buffering those wires
  lets the balance step go.
- The shift SDC holds ``scan_en`` at 1, and OpenSTA then passes no clock
  edge through a clock gate: in the flow's own shift-mode measures only the
  4 source registers ahead of the root gates are clocked. Sign-off times
  the registers behind such gates (``signoff help closing``), and the flow's
  hold repair of shift paths comes from the flow SDC, which leaves
  ``scan_en`` free; the routed ECO's shift measures add nothing.

Hold and clock cells in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Built into the flow of release 1.1 from the analysis above (commit
``2681069``; the hold margin in commit ``1736cab``):

- ``flow/eco_hold.tcl`` reads the constraints again after the estimate, so
  that the port budgets count from the reference register that the estimated
  clock wires give (the 9.5 ps part of ``scan_in[7]``'s miss).
- A scan input fed from a port goes with the guarded endpoints: the setup
  slack at SS, less 30 ps, bounds its chain, at most 12 buffers. The guard
  keeps such a path's setup slack positive. It does not keep the path off
  the top of the functional setup report: in sign-off of run
  ``release-1.1`` the worst functional setup path at SS is ``scan_in[7]``
  through its port buffer and ten hold buffers into
  ``u_lms/slot_update_even[4]`` SI, at +123.1 ps.

  The cause is the functional budget of a scan input. The SDFH model's SI
  setup arc has no condition, so func mode times ``scan_in[7]`` against the
  clock of its chain's first flop, here a ``clk_div4`` flop. The port's
  input delay counts from the ``clk_core`` edge at the mean arrival, so the
  path has one core period: 941.2 ps, less the 470 ps input delay, the
  80 ps setup uncertainty and the 15.6 ps setup time, plus the 0.9 ps by
  which the capture clock (286.6 ps) arrives after the reference register's
  (285.7 ps), leaves 376.6 ps inside the block. The port's wire and
  buffer take 30.0 ps and the ten BUFx2 buffers that the hold ECO placed
  for the pin's hold at FF take 223.5 ps with their wires, so 123.1 ps
  remain (``runs/reports/release11_worst_paths.txt``). Moving the chain's first flop to a
  ``clk_core`` flop near the mean arrival would not change the budget,
  only the clock that closes it.
- ``flow/clock_trees.tcl`` aligns ``clk_core``'s tree with the divided
  trees: buffers after its root gate bring its mean to within 5 ps of the
  earlier divided tree's mean, at SS on the placement estimate. Where it
  adds buffers, it removes the 22.2 ps part of ``scan_in[7]``'s miss and the offset that the
  core-to-divided crossings paid for in hold buffers. In the run of
  ``2681069`` one BUFx24 took the mean from 316.7 to 335.0 ps (divided mean
  346.8 ps). In the first complete run of ``1736cab`` it overshot: the step
  measures a buffer's delay from the first buffer, which also takes the root
  buffers' load off the root gate and so adds less than the next one; two
  buffers took the mean from 310.7 to 348.3 ps against a target of 336.4 ps
  (divided mean 341.4 ps), and the latest sink to 360.4 ps on the estimate
  (349.0 ps on the extracted final database, limit 350 ps). Commit
  ``0915747`` takes back a buffer that brings the latest sink over 350 ps on
  the estimate. In run ``release-1.1`` the first buffer took the mean from
  311.2 to 329.7 ps and the latest sink to 350.4 ps; it was taken back, so
  the release has no alignment buffer, and ``clk_core``'s mean is 26.1 ps
  ahead of the earlier divided mean (337.3 ps) on the estimate.
- Hold margin of the ECO on data and SRAM inputs: 10 ps in place of 20
  (commit ``1736cab``); the routed ECO takes the estimate's tail.

Not built:

- Heading each chain with a flop near the port clock's mean. A chain ordered
  from its latest leaf to its earliest has one step against the clock: from
  the port's reference to its first flop. Heading it with a flop at the mean
  moves that step inside the chain (the mean flop to the latest leaf); only
  the pessimism removal on the shared clock path differs, about 15 ps on
  eight chains, a few buffers in all.
- Clocking the SRAMs earlier. ``clk_div2``'s skew at the final extraction of
  release 1.0 was 75.8 ps of 80, so the SRAM leaves have no room below the
  tree's earliest registers.
- Buffering the root-to-tap wires of the late subtrees, which would let the
  balance step go. The balance window stays at 50 ps: on release 1.0 it gave
  52.2 ps of ``clk_div2`` skew on the estimate and 75.8 ps on the extraction,
  so a wider window would pass the 80 ps limit. ``clk_core`` took no balance
  buffer in release 1.1: none of its leaves was more than 50 ps early.

.. list-table:: Hold buffers by the pin their chain ends at (``flow/hold_buffer_classes.tcl`` on ``4_cts.odb``)
   :header-rows: 1

   * - Database
     - Scan, from a port
     - Scan
     - Data
     - SRAM
     - All
   * - Release 1.0 (rebuild of ``08ec34c``)
     - 48
     - 539
     - 2,044
     - 1,015
     - 3,646
   * - First release 1.1 run (``7e2ee70``, stopped in detailed routing)
     - 32
     - 621
     - 2,946
     - 963
     - 4,562
   * - Trial: that placement with alignment and the ECO changes
     - 30
     - 588
     - 2,352
     - 838
     - 3,808
   * - Trial: the same with a 10 ps margin
     - 28
     - 588
     - 865
     - 586
     - 2,067
   * - Run of ``2681069`` (margin 20 ps; stopped in detailed routing)
     - 33
     - 570
     - 2,764
     - 927
     - 4,294
   * - The same placement with a margin of 10 ps (a run beside it, from a
       commit not kept)
     - 27
     - 570
     - 1,195
     - 662
     - 2,454
   * - First complete run of ``1736cab`` (margin 10 ps, two alignment
       buffers)
     - 22
     - 585
     - 737
     - 560
     - 1,904
   * - Run ``release-1.1`` (``0915747``, margin 10 ps, no alignment buffer)
     - 31
     - 572
     - 1,606
     - 518
     - 2,727

The first run and the trials share one placement; the two runs of
``2681069`` share another (the outline changed between them, see Outline of
release 1.1). The ECO sizes its chains from the delay of one buffer, measured
on one probe pin: 9.8 ps at FF in the first run, 11.8 ps in the trials and in
both runs of ``2681069``. Part of the first run's larger count comes from that
probe. At an equal 10 ps a buffer, the FF record of the first run asks for
3,845 buffers on data and SRAM inputs and the first trial's for 3,574 (-7%),
which is the alignment's share. The two runs of ``1736cab`` and
``0915747`` differ in the synthesized netlist and placement as well as in
the alignment; with ``clk_core`` 26 ps ahead of the divided trees on the
estimate, run ``release-1.1`` needed 869 more data buffers after the tree,
and its routed ECO added 204 more, most on ``clk_core``-to-divided
crossings (``runs/release-1.1.rst``, Routed ECO).

Outline of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

``flow/floorplan.py`` derives the outline from the synthesized netlist of
run ``release-1.1`` (77,091 cells, 11,191 flops, 8 SRAMs): 11,115.9 um2 of
logic with every flop counted as a scan flop, and 2,809.0 um2 of SRAM. At
the requirements' 54% the core needs 25,786.9 um2. At 2:1 that is 113.55 um
high; the height is rounded up to whole steps of 2 rows, 113.94 um, and the
width to the site, 227.88 um. The core is then 25,964.6 um2 at 53.6%, and a
margin of 1.08 um on each side gives a 230.04 x 116.10 um die, 26,708 um2.
The SRAMs stand as in release 1.0: in back-to-back pairs, the sample and
FFE-output histories on the north edge of the west half, decoder A's
survivor banks on the north edge and decoder B's on the south edge of the
east half, each pair's pins facing its logic. ``signoff/anthem_mlse.toml``
sets the project's goal of at most 27,000 um2 on ``die_area_um2``; the
locked goal of at most 34,000 um2 stays.

Each SRAM stands less than one M4 pitch (48 nm) off its core edge, so that
its signal pins lie on M4 tracks: north SRAMs at y 73.008 um, 12 nm below
the core's top edge less the SRAM's height, and south SRAMs at y 1.104 um,
24 nm above the core's bottom edge. The SRAM's 75 signal pins are 24 nm
squares on M4 at its edge, with centres 12 nm above a multiple of the
pitch. Flush with the edges, as in release 1.0, the pins lay between tracks
in this outline, and the detailed router had via access points only (0
planar, 450 via in its pin access). Two release runs stopped in its first
iteration with DRT-0255, no path to three pins of ``u_surv_a0`` (commit
``7e2ee70``) and to four of ``u_surv_b1`` (commit ``2681069``, whose
outline had 8-row steps). Trials on the global route of ``2681069``: with
the router's seed changed, or with ``u_surv_b1`` moved by 24 nm in y or by
one site in x, the fault came on ``u_surv_a0`` within 20% of the first
iteration; with every SRAM moved 24 nm up, pin access found 450 planar
points and the iteration passed 30% with no DRT-0255 (stopped there).
``scripts/check_floorplan.py`` checks each SRAM's pins against the M4 tracks;
on the database of ``7e2ee70`` it reports 75 pins off track on every SRAM.

Register arrays at synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Yosys reads 13 of the RTL's register arrays as memories, among them the
FFE's delay line, windows, products and coefficients and the decoders'
branch-metric energies (``1_1_yosys_canonicalize.rtlil``). Synth's memory pass merged an array's constant-address
writes into wide words (``memory_share``) and dropped the bit columns that
no port writes (``opt_mem``) before it mapped them to registers. The
registers then took names that the RTL gives to other bits: in the first
complete run of ``1736cab`` the netlist's ``u_ffe/line_sample[1][0]`` to
``[5]`` held tap 8 of the delay line, which the RTL names
``line_sample[8]``, and sign-off's ``rtl`` check, which matches registers
by name before it proves their next states, found 400 of 11,409 registers
different or without a partner (``runs/release-1.1.rst``). The function
was not in question: the bench, gate-level simulation and ``equiv`` passed.

``flow/synth.tcl`` now collects and maps every array to registers before
synth's first pass (``memory_collect``, ``memory_map``), so each register
keeps its word's name and bit. Synthesis then gave 77,091 cells against
77,471 with the old order (``make synth``, the same RTL), and the ``rtl``
check passed on the synthesized netlist (7 of 7 items).

What the plan reaches
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Synthesized standard cells by unit, release 1.0, the plan and release 1.1
   :header-rows: 1

   * - Unit
     - Release 1.0
     - F1
     - F1 and F2
     - Plan (estimate)
     - Run ``release-1.1``
   * - ``u_vit_a``
     - 32,202
     - 25,732
     - 23,402
     - about 19,800 (V1, V2)
     - 19,443
   * - ``u_vit_b``
     - 32,234
     - 25,765
     - 23,389
     - about 19,800 (V1, V2)
     - 19,338
   * - ``u_lms``
     - 33,036
     - 22,730
     - 22,730
     - about 19,800 (L1 to L5 measured together: -2,927)
     - 19,384
   * - ``u_ffe``
     - 11,973
     - 11,973
     - 11,985
     - 11,985
     - 11,718
   * - ``u_out``
     - 2,375
     - 2,375
     - 2,375
     - 2,375
     - 2,375
   * - ``u_frm``, ``u_pf``, ``u_hist``, ``u_clk``, top
     - 4,803
     - 4,803
     - 4,803
     - 4,805
     - 4,825
   * - Total
     - 116,623
     - 93,378
     - 88,684
     - about 78,600
     - 77,083

Unit counts are ``scripts/count_by_unit.py`` on each ``1_2_yosys.v``.
The F1 and F2 columns are full ``make synth`` runs (``flow/synth.tcl`` with
the change). The plan column adds the stand-alone savings of the RTL changes,
which carry about 1,000 cells of mapping noise each. The plan reaches about
78,600 synthesized cells, not 50,000. The chip area that it recovers is
about 16% of the standard-cell area after F1 and F2 (synthesized cell area
with the SRAMs 16,868 um2 in release 1.0, 14,206 um2 with F1 and F2).

Not in this plan, with their estimates:

- One decoder at ``clk_core`` for both sub-blocks (about -21,000 cells,
  not synthesized): the requirements ask for two 16-state decoders, each
  taking one trellis step per half-rate cycle, with the ACS recursion fixed
  to one half-rate cycle.
- Time-shared gradient units at the core clock (about -2,300 cells for about
  +4,600 SLVT cells): the requirements put the adaptation at quarter rate.
- The ``tap_next`` and ``p_next`` core copies dropped (about -450): a
  quarter-rate to core path without a register stage.
- The bank update computed one tap at a time ahead of the completion
  (about -1,700): new sequencing across aborts, freeze and configuration
  drops.

Within the requirements' architecture (23 taps, two half-rate decoders,
quarter-rate adaptation), the plan's 78,600 cells are the size that this
work finds; the gap to about 50,000 stays open in ``signoff/pending``
(``cell_count``).

ECO 1 (release 1.2)
-------------------

Release 1.2 changes two rules of the function on the routed database of
release 1.1, by a scripted ECO and not by a new run of the flow. Ports,
latency, throughput and every other field stay as they are.

- E1. When block k's ``fail`` is 1, the update of block k (``U_j`` and
  ``V_p``) is computed and never applied: the bank and ``p`` are those that
  a frozen block k would leave (specification, Adaptation, Update rule).
- E2. Bits 4:0 of block k's status record carry ``fail_run``: the number of
  consecutive blocks, ending with block k-1, whose ``fail`` is 1, saturating
  at 31; 0 when block k-1's ``fail`` is 0 or bit 5 is 0; cleared by a reset
  (specification, East output).

The change comes as four patches, applied in order by ``make eco_copy`` to a
copy of the frozen design, whose RTL, flow scripts and constraints stay
byte-identical: ``eco/01-rtl.patch`` (the RTL), ``eco/02-model.patch`` (the
reference model and its tests), ``eco/03-tests.patch`` (the bench, the
vector generator, the vectors and the Python tests) and
``eco/04-docs.patch`` (the specification and the interface). Each applies
with ``patch -p1``.

The ECO's stage runs as run ``eco1`` (``make eco_stage``, then
``make eco_clock_report``, ``make eco_scan_flush``, ``make eco_reset_x``,
``make eco_report`` and ``signoff run signoff/anthem_mlse_eco1.toml``).
Every figure that this plan leaves to the stage is reported in that run's
record, ``runs/eco1.rst``. Apart from ``make eco_synth`` and its difference
report, nothing of run ``eco1`` had run when this plan was written.

How the RTL makes the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E1. ``u_lms/u_stats`` gives two new outputs, ``block_ends`` (its
``quad_ends``: the quad in the ``clk_div4`` quad registers holds a block's
last decision) and ``block_fail`` (its ``fail_next``, the value that
``st_fail`` takes on the same edge). ``u_lms`` clears ``live[quad_num]`` in
``live_next`` when both are 1. A cleared live bit makes ``apply_now`` 0 at
the completion of block k+3, so neither the bank nor ``p`` takes block k's
update. The update is still computed and moved into its slot, and never
applied. A frozen block's live bit is never set, so at the ports the two
cases end alike.

E2. ``u_out``'s 64-bit record rotates by two bits a status word
(``{record[61:0], record[63:62]}``) where it shifted in zeros. Its load
writes ``fail_run_next`` into bits 4:0: 0 when ``st_fail`` is 0, else
``record[4:0] + 1`` saturating at 31. ``record[4:0]`` then holds the
previous record's ``fail_run`` at the next load. The words on ``e_dec`` are
those of the shift: after j rotations ``record[63:62]`` holds the loaded
bits ``[63-2j:62-2j]`` for j = 0 to 31, with either form.

What shows the function
~~~~~~~~~~~~~~~~~~~~~~~

The bench compares every output cycle with ``model/anthem_model.py``, so the
model changes with the RTL (``eco/02-model.patch``), and the bench and
vectors gain the cases of E1 and E2 (``eco/03-tests.patch``). Sign-off's
``equiv`` shows that the layout matches the patched synthesis; it does not
show that the RTL meets E1 and E2. The bench does. Its cases, each compared
cycle by cycle with the patched model (cycles counted from block k's
``w_sob``, cycle 0):

1. ``fail_update``: default settings; block k carries three-level data
   (no level 3, noise on), so ``occ_3`` is 0, under ``occ_min`` 32, and block
   k fails with no packet write. Blocks k-1 and k+1 pass. The decisions and
   the ``p`` field (bits 13:6) are compared from block k+4's output on.
2. ``fail_cfg``: case 1 with one packet write taken at the ``w_sob`` of block
   k+1, k+2 or k+3 (three runs), and one run with the write at block k+4's.
3. ``frozen_fail``: ``freeze`` is 1 for block k, and block k fails. The next
   record's ``fail_run`` counts block k.
4. ``fail_run_saturation``: ``occ_min`` written to 511, so every block fails
   (the four counts sum to 448, so one is at most 112). 35 blocks: the
   records after the first failing block carry 1 to 31, then 31 for the
   last three. Then ``err_limit`` 511 and ``occ_min`` 0 are written: the
   record after the first passing block carries 0, and the write itself does
   not clear the count.
5. ``reset_mid_record``: a reset of 1 cycle, and in a second run of 5
   cycles, at status word 16 (cycle t + 1616) of a record whose
   ``fail_run`` is at least 2. The first record after the reset carries 0
   with bit 5 at 0, the second the first block's ``fail``.
6. ``reset_between_blocks``: a reset after a record that carries 31, between
   its last word (t + 1631) and the next block's load (t' + 1150). The
   records after the reset carry 0 with bit 5 at 0, then the first block's
   ``fail``.
7. ``first_block``: the first ``w_sob`` at r + 24, and that first block
   fails. The records carry 0, then 1.
8. ``abort_in_run``: a gap, and in a second run an early ``w_sob``, inside an
   attempt between two failing blocks. The run neither ends nor counts the
   attempt.

The mutants of the new logic (the saturation constant, the ``st_fail`` AND
term, the ``quad_num`` index, the ``live`` clear) are to be killed by cases
1 and 4. Runs: ``make eco_function`` (sign-off's ``bench``, ``mutants`` and
``coverage`` on the patched copy) and ``make eco_frozen_rtl`` (the E1 and E2
cases fail on the frozen RTL). The bench on the ECO's final netlist has no
target yet; run ``eco1``'s record says whether it was run.

Registers whose next state changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout names its flops as synthesis did, with the synthesis cell as a
suffix (``u_lms/live[0]$_SDFF_PN0_``). The table gives the layout master and
marks the synthesis cell, a Yosys generic type, as such.

.. list-table::
   :header-rows: 1

   * - Registers
     - Layout master
     - Synthesis cell (Yosys type)
     - Clock
     - Change and reason
   * - ``u_lms/live[3:0]``
     - ``SDFHx1``; the synchronous clear is a gate of the ``D`` cone
     - ``$_SDFF_PN0_``
     - ``clk_div4``
     - E1: a new clear term from ``block_ends``, ``block_fail`` and
       ``quad_num``. The flops keep their cell, place and clock.
   * - ``u_out/record[5]``, ``u_out/record[6]``
     - ``SDFHx1``; the clear gates are ``AND2x2`` ``u_out/_2383_`` and
       ``_2384_``
     - ``$_SDFFCE_PN0P_``, ``$_DFFE_PP_`` after the patch
     - ``clk_core`` below ``u_out``'s record clock gate
     - E2: at a rotation they take ``record[3]`` and ``record[4]``, which were
       constant 0 in release 1.1, so synthesis had made them flops with a
       synchronous clear. The ECO keeps the layout's instances and places,
       removes the two clear gates and rewires their ``D``.
   * - ``u_out/record[63:7]``
     - ``SDFHx1``
     - unchanged
     - the same
     - none: the rotation loads each from the bit two below, as the shift
       did
   * - ``u_out/record[4:0]``
     - ``SDFHx1`` (``DFFHQNx1`` in synthesis)
     - ``$_DFFE_PP_``
     - the same
     - new (below)

In release 1.1 the load wrote 0 into ``record[4:0]`` and the shift filled
``record[1:0]`` with 0, so synthesis removed the five flops as constants.
``eco/netlist_diff.py`` confirms it on the synthesized netlists: 11,191
registers in the frozen synthesis, 11,196 in the patched one, 6 whose next
state changed, 5 new and none removed.

New registers
~~~~~~~~~~~~~

``u_out/record[4:0]``: five ``DFFHQNx1_ASAP7_75t_L`` flops in the
synthesized netlist, placed as their scan twins ``SDFHx1_ASAP7_75t_L``.
They are enable flops of the record: synthesis gives the record one
integrated clock gate (``u_out/_4513_`` in the layout, ``u_out/_4525_`` in
the patched synthesis), whose enable is the load or a rotation, and the
flops' ``D`` logic has no enable feedback. Each new flop therefore takes its
clock from a leaf below that gate on the ``clk_core`` tree, not from the
nearest ``clk_core`` leaf of another gate, which would capture on every
cycle.

Clock leaf. ``clock_clk_core_gate1_leaf_2`` is the nearest leaf below
``u_out/_4513_`` for all five (11.6 to 13.8 um, Manhattan distance, from the
centre of the cells that each flop connects). It drives 19 sinks, record
flops; with the five it drives 24, the count limit of a leaf (specification,
Clock trees). The plan reads the span bound "within 20 um" as the flow
builds it: the half perimeter of the bounding box of the leaf's sinks
(``flow/clock_trees.tcl``; the specification patch says so). The leaf buffer
stands at the centroid of its 19 sinks, so five flops 11.6 to 13.8 um from it
may take the half perimeter over 20 um. The place step therefore puts each
flop at the free site nearest its connected cells that keeps the half
perimeter of the 24 sinks at or under 20 um. The span of the 19 sinks before
and of the 24 after waits for the stage: run ``eco1`` reports both. If no
such site is free, the flops that do not fit go to the other leaf below
``u_out/_4513_`` (``clock_clk_core_gate1_leaf_0``) if its count and span
allow them; no clock cell is added, moved or resized.

Arrival and skew. The added load is five ``SDFHx1`` clock pins (0.46 fF each
at SS, 2.3 fF) and about 17 um of clock wire (a spur of up to 14 um and 3 um
among the five; 0.145 fF and 51 ohm a um, the kit's clock wire figures),
about 4.8 fF in all. ``BUFx12`` SLVT at SS takes about 0.4 ps a fF at this
load, so the 19 sinks arrive about 2 ps later; the spur's resistance adds
about 3 ps at the five new sinks, about 5 ps in all. These are estimates,
not measures. Against run ``release-1.1``'s clock report at SS
(``clk_core`` 285.8 ps mean, 302.8 ps latest, 43.2 ps skew; crossing pairs
-49.9 to +60.2 ps), 5 ps on leaf 2 would keep the latest ``clk_core`` sink at
or under 307.8 ps against the 350 ps limit and every skew within 80 ps, even
if leaf 2 held the extreme sink. A later leaf 2 takes the same 2 to 5 ps of
hold slack from every path into its sinks: ``st_*`` (``clk_div4``) to the
record at the coincident edge, ``record[63:62]`` to ``record[1:0]``, and the
new ``st_fail`` to ``record[4:0]``. Release 1.1's worst func hold slack at FF
was +5.0 ps (run ``release-1.1``, Routed ECO), so these paths are in the
repair budget below. Goals: latest ``clk_core`` arrival at most 350 ps,
skew at most 80 ps within ``clk_core`` and ``clk_div4`` and at every
crossing pair, hold slack at least 0 ps at SS and FF. The stage routes the
spur with the clock nets' rule and layers. ``make eco_clock_report`` gives,
on release 1.1's final database and on the ECO's, at SS, TT and FF: leaf 2's
earliest and latest sink arrival, the worst ``clk_core`` skew, the skew and
FF hold slack of each crossing pair that ends on leaf 2 (``st_fail`` to
``record[18]`` among them), and the ``clk_div4`` pairs that end on
``live[3:0]``. Sign-off's hold at SS and FF in func mode judges the slack.

Scan. The five flops join one ``clk_core`` chain as one run, after a scan
flop P that is one of leaf 2's 19 sinks, in the order of their places; P's
old successor S follows the fifth. Six ``SI`` pins change: the five new
ones and S's. The five new ``SI`` paths launch and capture on leaf 2, so
their skew is the leaf's own spread of a few ps, and S's path still
launches on leaf 2 and captures on its old leaf. Each is a short wire from a
``QN``, so shift-mode hold is expected to pass without a buffer, and the
scan repair budget is 0. The nearest scan flops, ``u_out/release_active``
(0.3 to 0.7 um) and ``u_out/queue_num[4]`` (1.0 and 1.3 um), are not known
to be sinks of leaf 2, so the plan does not use them. Run ``eco1`` reports
the shift-mode hold slack at FF of the six changed ``SI`` pins.

Chains. P's chain (0 or 1) then holds 1,171 flops and the other 1,166,
2,337 together (1,166 x 2 + 5). Every ``SDFHx1`` stage inverts and
``scan_out`` is an AND with ``scan_en``, so the chain of 1,171 returns the
shifted pattern inverted and the chain of 1,166 returns it as shifted
(integration notes, Scan test). The stage writes the chain plan
(``scan_chains.json``) again with, for chains 0 and 1, the length, the first
and last flop, the number of inverting cells and the polarity.
``make eco_scan_flush`` shifts all eight chains on the ECO netlist and on
the netlist of the routed ECO database and checks ``scan_out`` from shift
edge L_i on with the polarity of the chain plan. Which chain holds the five,
and both lengths, are in run ``eco1``'s record.

``scan_en``. Each new ``SE`` pin joins the ``scan_en`` net (11,387 ``SE``
pins in release 1.1, 11,392 after), on its branch nearest leaf 2's sinks.
The stage names that branch net and reports its load and worst slew at SS
before and after, against the kit's slew and capacitance limits; sign-off's
slew, capacitance and fanout checks in shift mode judge it. The repair
budget holds one slew buffer for it.

Timing of E1
~~~~~~~~~~~~

Cycle 0 carries block k's ``w_sob``. The figures follow from the
specification's Schedule and the RTL; they hold at every divider phase and
at 23 and 31 taps, because ``u_out`` releases on a fixed count of core
cycles.

- The clear. ``u_out`` puts decision i on ``lms_*`` in cycle 1152 + i, so
  decision 447 in cycle 1599. ``u_lms/u_front`` registers it (cycle 1600) and
  delays it by 0 to 3 cycles so that it stands in a cycle with
  ``div_phase = 3`` (cycles 1600 to 1603); it then moves through the four
  quad lanes and the ``clk_div4`` edge at the end of cycle 1604 to 1607 takes
  it. ``quad_ends`` is 1 in the next ``clk_div4`` cycle, and the edge at the
  end of cycle 1608 to 1611, one for each divider phase, loads ``st_*`` and
  clears ``live[k mod 4]``. The Measured margins table gives 1606 to 1611
  for the publication: the same latest cycle, and two cycles earlier at the
  early end, which this derivation does not explain. The bench's
  measured-margins record, extended with the ``live`` clear edge at each
  divider phase (``eco/03-tests.patch``), settles the early end. Every
  margin below rests on the latest edge, cycle 1611.
- The use. ``u_frm`` raises ``done_req4`` for block k+3 in cycle
  ``w_sob(k+3)`` + 513, and the first ``clk_div4`` edge at the end of a cycle
  with ``div_phase = 3``, 513 to 516 cycles after that ``w_sob``, takes it
  and applies block k's update. Blocks are at least 512 cycles apart, so
  ``w_sob(k+3)`` is at least 1536 and that edge ends cycle 2049 or later.
- The next set. ``start_req4`` of block k+4, which sets ``live[k mod 4]``
  again, is taken 2 to 5 cycles after its ``w_sob``, which is at least 2048:
  cycle 2050 or later.

Both pairs are ``clk_div4`` edges, 4 core cycles apart, so the clear comes
at least 440 core cycles (110 ``clk_div4`` periods) before the edge that
applies block k's update, and at least 440 before block k+4's start. 440
cycles is this plan's margin. The comment in the patched ``anthem_lms``
says "at least 393" for the same interval: a lower bound taken from the
specification's Schedule, which the RTL's own edges exceed; the plan does
not change the RTL patch for it.

Same-edge order. ``live_next`` takes the fail clear first, then
``done_req4``'s clear of ``live[done_num + 1]``, then ``start_req4``: a
configuration change clears all four bits and ``live[blk_num]`` takes
``!cfg_freeze``. A later assignment wins on one bit, but on the edge of the
clear no other event writes ``live[k mod 4]`` with a 1: a completion that
clears bit k mod 4 is that of block k-1 (before block k's ``w_sob`` + 5) or
of block k+3 (440 cycles later), a start of that number is block k's own
(by cycle 5) or block k+4's (440 cycles later), and a configuration change
writes 0. A bit already cleared, because block k was frozen or a later
start took a change, stays 0. A reset clears ``live`` and the quad
registers, so ``block_ends`` is 0 until a block's last quad after it.

Timing of E2
~~~~~~~~~~~~

- One load a block. ``u_out`` loads the record at the end of cycle 1150 of
  block k (``RELEASE_LOAD``), with the ``st_*`` of block k-1, which were
  published by cycle 1611 of block k-1, at most cycle 1099 of block k.
- 32 rotations. The record moves only on the 32 edges of the status words
  (``east_load`` with ``decision_phase`` 0, release counts 460 to 491).
  32 rotations by two bits turn the 64 bits once, so bits 4:0 hold block
  k's ``fail_run`` again, and nothing writes the record until block k+1's
  load, at least 512 cycles later.
- A reset during a record. The core reset clears ``release_active`` and the
  rotation stops after fewer than 32 edges; ``record`` has no reset and keeps
  a rotated value in bits 4:0. After the reset ``st_fail`` is 0 (the
  ``clk_div4`` reset of ``u_stats``) until the first block after it
  publishes its counters at cycle 1608 or later of its own ``w_sob``. That
  block's record loads at cycle 1150, earlier, so it writes
  ``fail_run`` 0 whatever bits 4:0 held, and its bit 5 is 0. The same holds
  at power-up and for a reset at any other point. The second record after
  the reset writes 1 or 0 from the first block's ``fail``.
- Four-state simulation. ``record[4:0]`` powers up unknown. The patched RTL
  writes ``fail_run_next`` = 0 for all five bits whenever ``st_fail`` is 0
  (``anthem_out``: ``if (!st_fail) fail_run_next = 5'd0``). The patched
  synthesis keeps that term on every bit: on a load each ``D`` is a gate
  whose load term is an AND with ``st_fail`` and whose rotation term is an
  AND with the inverted load condition (``_3168_``, buffered as
  ``_3169_``). Bit 0: ``AO21x1`` ``_3182_`` with ``OA211x2`` ``_3181_``
  (``C`` = ``st_fail``). Bit 1: ``_3186_`` with ``OA211x2`` ``_3185_``
  (``B`` = ``st_fail``). Bit 2: ``AND2x2`` ``_3191_`` with ``AO21x1``
  ``_3189_`` (``A1`` = ``st_fail``, ``B`` = the inverted load). Bit 3:
  ``_3197_`` with ``AND4x1`` ``_3196_`` (``A`` = ``st_fail``). Bit 4:
  ``_3202_`` with ``AND3x1`` ``_3201_`` (``A`` = ``st_fail``). Names are
  those of the patched synthesis, as ``diff.txt`` gives them. A 0 on
  ``st_fail`` at a load therefore gives a 0 on all five ``D`` pins, whatever
  ``record[4:0]`` holds. ``fail_run`` leaves on ``e_dec``, a data output,
  in status words 29 to 31, which a run that checks only control outputs
  does not read. ``make eco_reset_x`` on the ECO netlist therefore also
  checks ``e_dec`` in words 29 to 31 of the first two records after
  power-up, with ``rst_n`` low from time 0 for 8 and for 4 cycles; run
  ``eco1`` reports it.

Setup paths. E1's new gates sit between the ``clk_div4`` quad and
``u_stats`` registers and ``live``'s ``D`` (one ``clk_div4`` period,
3,764.7 ps) and between the core registers of ``u_frm``
(``done_req4``, ``done_num``, ``start_req4``, ``blk_num``,
``cfg_change``) and ``live`` (a core-to-``clk_div4`` crossing, one core
period, 941.2 ps, as before the ECO). E2's are ``record[4:0]`` to
``record[4:0]`` and ``record[63:62]`` to ``record[1:0]`` (core, 941.2 ps) and
``st_fail`` to ``record[4:0]`` (a ``clk_div4``-to-core crossing, 941.2 ps,
which ``st_fail`` to ``record[18]`` already had). The ECO's timing step
reports each mode and corner before and after (``make eco_report``).

Cells to add and remove
~~~~~~~~~~~~~~~~~~~~~~~

``make eco_synth`` runs the frozen synthesis (``make synth``) on the patched
copy: 76,954 cells against 77,083 for release 1.1's RTL. The difference of
whole netlists is ABC's mapping noise. The ECO copies the fan-in cones of the
changed and new registers instead. ``eco/netlist_diff.py`` simulates both
netlists with 8,192 random patterns a net (seed 1) to find candidate layout
nets, reuses a candidate only where a SAT proof in Yosys shows it equal to
the patched net, and copies the other gates
(``build/eco1/synth/diff.txt``). Its report reuses 51 layout nets (102
proofs; 2 candidates refuted and replaced) and lists 67 gates and 5 flops
to add and 17 gates to remove.

An earlier report, which reused nets on equal signatures alone, listed 62
gates: it wired the ``D`` of ``record[0]`` and ``record[1]`` to the layout
nets ``u_out/_0613_`` and ``_0615_``, which lack the load term.
The load condition (``release_active`` and a release count of 11) is rare
under random patterns, so a net without the load term matched by
signature. The proved report feeds each ``D`` from a new ``AO21x1``
(``_3182_``, ``_3186_``) whose other term is the load of ``fail_run_next``;
the five gates that the earlier report missed (``_3181_``, ``_3182_``,
``_3184_`` to ``_3186_``: two ``OA211x2``, two ``AO21x1``, one ``XOR2x2``)
are among the 67.

Proof of the edit. A net proof covers one reused net. The stage's edit step
also checks the edited netlist as a whole against the patched synthesis
before placement (an equivalence check of every register's next state) and
stops on any unproven point. Sign-off's ``equiv`` repeats the check on the
final layout.

The fail cone. Seven ``u_lms/u_stats`` gates in the report (``BUFx2``,
``OR5x1``, ``OR4x1``, ``OA22x2`` and three ``AO21x1``) copy part of
``u_stats``' fail cone, because no layout net is proved equal to
``block_fail`` (``fail_next``). The ``D`` net of ``u_lms/u_stats/st_fail``
serves instead: ``st_fail`` takes ``fail_next`` on the edges where
``quad_ends`` is 1, so that net equals ``fail_next`` whenever ``quad_ends``
and ``rst_n`` are 1, however synthesis placed the enable and the
synchronous reset. The patched RTL reads ``block_fail`` only in an AND with
``block_ends`` (``quad_ends``), and ``live``'s own synchronous clear covers
``rst_n`` at 0. The two nets can differ where ``quad_ends`` or ``rst_n`` is
0, so a net proof refutes the match; the next-state check of ``live[3:0]``
proves it. The stage taps the ``D`` net of ``st_fail``, names it in the
edit log and drops the seven copies, which also spares the ``u_stats``
counter nets their loads. If the check refutes the tapped netlist, the stage keeps the seven
copies and records why before placement. ``cells_added``'s goal below is
given for both outcomes.

.. list-table:: Cells to add and remove, by unit and kind (``make eco_synth``, ``eco/netlist_diff.py``)
   :header-rows: 1

   * - Unit
     - Registers
     - Arithmetic
     - Buffers, inverters
     - Other
     - Added
     - Removed
   * - ``u_lms``, with the ``st_fail`` tap
     - 0
     - 0
     - 3
     - 20
     - 23
     - 15 (other)
   * - ``u_lms``, the seven copies if there is no tap
     - 0
     - 0
     - 1
     - 6
     - 7
     - 0
   * - ``u_out``
     - 5
     - 1
     - 9
     - 27
     - 42
     - 2 (other)
   * - Total
     - 5
     - 1
     - 12 (13)
     - 47 (53)
     - 65 (72)
     - 17

Masters. ``u_lms`` adds ``AND4x1`` 2, ``AO21x1`` 2, ``AOI211x1`` 2,
``BUFx2`` 2, ``INVx1`` 1, ``NAND2x1`` 4, ``OA211x2`` 4, ``OA33x2`` 2,
``OAI21x1`` 1, ``OR2x2`` 1 and ``OR3x1`` 2 with the tap; the seven copies
are ``AO21x1`` 3, ``BUFx2`` 1, ``OA22x2`` 1, ``OR4x1`` 1 and ``OR5x1`` 1.
``u_out`` adds ``SDFHx1`` 5, ``AND2x2`` 2, ``AND3x1`` 2, ``AND4x1`` 1,
``AO21x1`` 8, ``BUFx2`` 5, ``INVx1`` 4, ``NAND2x1`` 5, ``NOR2x1`` 3,
``OA211x2`` 2, ``OAI21x1`` 1, ``OR2x2`` 1, ``OR3x1`` 2 and ``XOR2x2`` 1. Ten
are SLVT, as synthesis chose them, none of them among the seven copies. The
removed gates are the fifteen ``u_lms`` gates of the old ``live`` cones that
nothing reads after the rewire (``AND3x1`` 1, ``AO21x1`` 2, ``NOR2x1`` 3,
``OA211x2`` 3, ``OA21x2`` 2, ``OAI21x1`` 2, ``OR3x1`` 2) and the two
``AND2x2`` that cleared ``record[5]`` and ``record[6]`` (``u_out/_2383_``,
``_2384_``): 17 gates with 49 input pins (``AND3x1`` 3, ``AO21x1`` 2 x 3,
``NOR2x1`` 3 x 2, ``OA211x2`` 3 x 4, ``OA21x2`` 2 x 3, ``OAI21x1`` 2 x 3,
``OR3x1`` 2 x 3, ``AND2x2`` 2 x 2). Their names are under The ``[frozen]``
keep list.

Hold buffer chains. A hold buffer chain on an old ``D`` net of ``live``,
``record[5]`` or ``record[6]`` stays in use. The crossings into those pins
keep their launch and capture registers, so the chain still serves the
same hold check. The edit step connects each new cone's output to the
input of the chain on that ``D`` pin, where there is one, and names each
chain in its edit log. No hold buffer is removed.

Repair. Hold and slew repair in func and shift mode inserts buffers on new
and edited nets only. During repair every start instance is
``dont_touch``, so no start cell changes its master; the repair step logs
any master change, and run ``eco1``'s record compares the start cells'
masters before and after. The budget:

- Hold: the ``D`` pins at risk are the four of ``live[3:0]`` (core to
  ``clk_div4`` crossings from ``u_frm``, the kind that took most of release
  1.1's routed hold ECO: 161 of its 198 first-round endpoints were in
  ``u_lms``) and the seven of ``record[6:0]`` (``st_*`` to the record at the
  coincident edge, captured on a leaf 2 that arrives 2 to 5 ps later).
  Release 1.1's routed hold ECO added 204 hold buffers for the 198
  endpoints of its first round under the 5 ps margin, 1.03 a endpoint
  (run ``release-1.1``, Routed ECO). 11 pins x 1.03 gives 12 buffers.
- Scan: 0, since every changed ``SI`` path launches on leaf 2 (above).
- Slew: 1, on the ``scan_en`` branch; release 1.1's routed ECO took 5 slew
  buffers for 5 nets over 300 ps, one a net.

The budget is 13 buffers.

Place on the floorplan
~~~~~~~~~~~~~~~~~~~~~~

No start cell moves. The place step removes only the fill cells that
overlap the sites it gives to new cells and repair buffers, places each new
cell in free sites at the centre of the placed cells it connects (the five
flops within leaf 2's span, above), with every start cell ``LOCKED``
through detailed placement and ``PLACED`` again after it, and fills those
gaps again. It logs each fill cell it removes and adds, by name, and the
fill count before and after; run ``eco1``'s record gives them.

- ``u_out``: beside the record's flops and the release counter, about
  x 99.5 to 100.4 um, y 36.9 to 39.8 um (the report's centres for the five
  flops), south of the die's mid-height in the middle of the 230.04 um
  width, as the placement of ``u_out`` between ``u_lms`` and the decoders
  puts it (Floorplan in the specification).
- ``u_lms``: beside the ``live`` flops and ``u_stats``' counter registers;
  the report gives no position for gates, and the placement step reads it
  from the connected cells.

Nets expected to change
~~~~~~~~~~~~~~~~~~~~~~~

The figures are upper estimates, with the ``st_fail`` tap and, in
brackets, without it.

- New nets: one a new cell, 65 (72).
- Existing nets that gain loads: 39 (51), the layout nets that the new gates
  read (among them ``st_fail``, ``st_valid``, ``st_p[0]``, ``done_req4``,
  ``done_num``, ``blk_num``, ``cfg_change``, the record's rotation nets
  ``u_out/_0613_`` and ``_0615_``), with the ``D`` net of ``st_fail`` for
  the tap. Without the tap, 13 ``u_stats`` nets read by the seven copies
  replace that one.
- Existing nets that lose loads or drivers: the 17 removed gates' output
  nets, their input nets (at most 49, many among the nets above) and the
  old ``D`` nets of the six rewired registers (6, some among the outputs).
- Clock: the leaf net of ``clock_clk_core_gate1_leaf_2`` (5 new sinks). No
  clock cell is added, moved or resized.
- Test: P's ``QN`` net, now to the first new ``SI``, and up to 2
  ``scan_en`` branch nets (5 ``SE`` pins): 3. The new flops' ``QN`` nets are
  among the new nets.
- Repair: two nets a buffer, 26 for 13 buffers.

That is 65 + 39 + 17 + 49 + 6 + 1 + 3 + 26 = 206 nets with the tap and
72 + 51 + 17 + 49 + 6 + 1 + 3 + 26 = 225 without it.

Goals
~~~~~

The goals are set here, before the ECO runs, from the figures above. They
count logic cells: standard cells apart from fill, taps and decaps, as the
project's cell counts do. Sign-off's ``[frozen]`` figures on the ECO
database (``signoff run signoff/anthem_mlse_eco1.toml``) and ``make
eco_report`` give the run's figures; run ``eco1``'s record holds them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derived
     - Goal
     - Configured
   * - ``cells_added``
     - 65 cone cells with the ``st_fail`` tap (72 without) and 13 repair
       buffers
     - at most 78 (85 without the tap)
     - 85: the bar takes the case without the tap
   * - ``cells_removed``
     - 17 gates; no hold buffer is removed
     - at most 17
     - 17
   * - ``cells_moved``
     - 0: every start cell is ``LOCKED``
     - 0
     - 0: stands
   * - ``cells_resized``
     - 0: every start cell is ``dont_touch`` during repair
     - 0
     - 0
   * - ``nets_rerouted``
     - 206 edited nets at most with the tap (225 without), and the
       neighbours that the router moves
     - at most 250
     - 250: stands

The router also moves wires of untouched neighbours, which none of these
counts predicts. No run of the project records rerouted neighbours against
edited nets (release 1.1's run record gives the routed ECO's cells, not its
rerouted nets), so the plan derives no ratio for them. ``nets_rerouted``
stands at the configured 250: 44 nets over the upper estimate with the tap
(21% of 206), 25 without it (11% of 225). A miss of any goal is listed in
``signoff/pending`` with the run's figure; no goal is raised after the run.
If sign-off's figures count fill cells, the fill that the place step swaps
shows in ``cells_added`` and ``cells_removed``, and that difference is
listed the same way with its count.

The ``[frozen]`` keep list
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off configuration of the ECO compares the final layout with the
start database (the final database of release 1.1). ``logic`` and
``netlist`` are not kept, since the function changes; sign-off's
``equiv`` check against the patched synthesized netlist judges the
function. The exception list is closed here, before the run.

.. list-table::
   :header-rows: 1

   * - Keep
     - Expected exception
     - Reason
   * - ``ports``
     - none
     - E1 and E2 add and remove no port
   * - ``pins``
     - none
     - the pin shapes stay
   * - ``pin_order``
     - none
     - the edges and order stay
   * - ``outline``
     - none
     - die and core stay 230.04 x 116.10 um
   * - ``placement``
     - the 17 removed gates (``u_lms/_3488_``, ``_3490_``, ``_3493_``,
       ``_3495_``, ``_3500_``, ``_3502_`` to ``_3504_``, ``_3509_``,
       ``_3512_``, ``_3514_``, ``_3515_``, ``_5603_``, ``_5604_``,
       ``_5608_``, ``u_out/_2383_``, ``_2384_``)
     - the check counts a removed cell; each is a gate that nothing reads
       after the change. No start cell moves, and no hold buffer is removed.
   * - ``clock_tree``
     - the five new sinks ``u_out/record[0]`` to ``record[4]`` on
       ``clock_clk_core_gate1_leaf_2`` (or on leaf 0 for any that the
       fallback moves), by the names the check prints
     - the check counts an added flop on the tree; no clock cell is added,
       moved or resized

The sign-off tool's description of ``[frozen]`` says that ``placement``
counts a moved or removed start cell; it does not say whether fill cells
count. If run ``eco1``'s sign-off shows that they do, the fill cells that
the place step removed join the ``placement`` exceptions by the names in
its log, each with the reason "fill under a new cell"; that log is written
before routing.

The names above are those of ``diff.txt``, written against the start
database's netlist (``6_final.v`` of release 1.1's final database, after its
``make finish``).

Spare cells (release 1.3)
-------------------------

The block is placed 64 times on the chip. A fix found after tape-out that
changes only metal layers keeps every base mask, and that needs logic cells
already in the base layers. Releases 1.0 to 1.2 have none. Release 1.3 adds
islands of spare gates and spare scan flops to the frozen design's flow, as
a scripted step after global placement (``flow/spares.tcl``, sourced by
``flow/hooks/post_global_place.tcl`` before the scan stitch). The RTL and
the synthesized netlist are unchanged. This section is the plan; run
``spares-1`` and the release 1.3 run records give the figures.

The requirements ask that every cell serve the function. A spare cell serves
none until a metal-only ECO uses it. The spares add 1,983 cells (about 2.5%
of the 78,600 that ``signoff/pending`` lists under ``cell_count``), and the
cell count of every later run includes them. Whether the requirements accept
spare cells stays open (design review, SP-10).

What the fixes need
~~~~~~~~~~~~~~~~~~~

The design's one field fix so far, ECO 1 (run ``eco1``), is control logic:
65 gates and 5 flops, all on ``clk_core``, in two units (``u_out`` and
``u_lms``). Its gates, by kind, mapped onto two-input gates, inverters,
and-or-invert and or-and-invert cells (the spare kinds), give the mix:

.. list-table:: ECO 1's gates (run ``eco1``, ``runs/eco1/report.txt``) on the spare kinds
   :header-rows: 1

   * - ECO 1 cell
     - Count
     - Spare gates for one
     - INV
     - NAND2
     - NOR2
     - AOI21
     - OAI21
     - BUF
     - XOR
   * - ``AND2``
     - 2
     - NAND2, INV
     - 2
     - 2
     -
     -
     -
     -
     -
   * - ``AND3``
     - 2
     - NOR2(NAND2(a, b), INV(c))
     - 2
     - 2
     - 2
     -
     -
     -
     -
   * - ``AND4``
     - 3
     - NOR2(NAND2, NAND2)
     -
     - 6
     - 3
     -
     -
     -
     -
   * - ``AO21``
     - 13
     - AOI21, INV
     - 13
     -
     -
     - 13
     -
     -
     -
   * - ``AOI211``
     - 2
     - NOR2(INV(AOI21(a, b, c)), d)
     - 2
     -
     - 2
     - 2
     -
     -
     -
   * - ``BUF``
     - 8
     - BUFx4f
     -
     -
     -
     -
     -
     - 8
     -
   * - ``INV``
     - 5
     - INV
     - 5
     -
     -
     -
     -
     -
     -
   * - ``NAND2``
     - 8
     - NAND2
     -
     - 8
     -
     -
     -
     -
     -
   * - ``NOR2``
     - 2
     - NOR2
     -
     -
     - 2
     -
     -
     -
     -
   * - ``OA211``
     - 6
     - NOR2(OAI21(a, b, c), INV(d))
     - 6
     -
     - 6
     -
     - 6
     -
     -
   * - ``OA22``
     - 1
     - NOR2(NOR2, NOR2)
     -
     -
     - 3
     -
     -
     -
     -
   * - ``OA33``
     - 2
     - NOR2 of two NOR3, each NOR2(INV(NOR2(a, b)), c)
     - 4
     -
     - 10
     -
     -
     -
     -
   * - ``OAI21``
     - 2
     - OAI21
     -
     -
     -
     -
     - 2
     -
     -
   * - ``OR2``
     - 2
     - INV(NOR2)
     - 2
     -
     - 2
     -
     -
     -
     -
   * - ``OR3``
     - 4
     - NAND2(NOR2(a, b), INV(c))
     - 4
     - 4
     - 4
     -
     -
     -
     -
   * - ``OR4``
     - 1
     - NAND2(NOR2, NOR2)
     -
     - 1
     - 2
     -
     -
     -
     -
   * - ``OR5``
     - 1
     - NAND2(NOR2(a, b), NOR3(c, d, e))
     - 1
     - 1
     - 3
     -
     -
     -
     -
   * - ``XOR2``
     - 1
     - XOR2
     -
     -
     -
     -
     -
     -
     - 1
   * - Total
     - 65
     - 136 spare gates
     - 41
     - 24
     - 39
     - 15
     - 8
     - 8
     - 1

and 5 scan flops on ``clk_core``. Inverters and two-input NOR gates carry
most of it, NAND2 and AOI21 follow.

The five flops are enable flops: they hang below the record's clock gate
(``u_out/_4513_``), and their ``D`` logic has no enable feedback (ECO 1, New
registers). A spare flop hangs on its tree's root net and captures on every
edge. On spares, each of the five therefore takes a hold term in front of
``D``: an AOI21 fed by the gate's enable and the new value, a NOR2 of the
enable and the held value, and an INV where the ``QN`` polarity needs it.
That is 15 more gates (INV 5, NOR2 5, AOI21 5), and ECO 1's need becomes 151
spare gates: INV 46, NAND2 24, NOR2 44, AOI21 20, OAI21 8, BUF 8, XOR 1.
The other way, moving a spare flop's ``CLK`` to a leaf of the record's gate,
adds a clock spur and a sink to that leaf, whose count and span bind as in
design review ECO-2 and ECO-3.

``eco/spare_map.py`` maps ECO 1's 65 gates (run ``eco1``'s plan) onto the
spare kinds with Yosys' ``abc`` and a Liberty of those kinds only, and proves
the result equal to the plan's gates (Yosys ``equiv_simple``): 95 gates,
AOI21 14, INV 23, NAND2 12, NOR2 24, OAI21 21 and XOR2 1, no buffer. That is
fewer gates than the hand mapping but more OAI21 (21 against 8). The CI
floorplan check holds the larger figure of each kind: INV 46, NOR2 44, NAND2
24, AOI21 20, OAI21 21, BUF 8, XOR 1 and five ``clk_core`` flops within
40 um of ECO 1's loads.

Five islands hold INV 40 and NOR2 40, short of 46 and 44 (INV is short
by one even without the hold terms). A change of ECO 1's size takes six
islands. Within 40 um of ``u_out/record`` there are ten (design review,
SP-2), so the reach below holds it.

Kinds and mix
~~~~~~~~~~~~~

Each island holds the same 34 gates, all RVT (the Vt is a base layer and a
metal change cannot swap it; RVT sits between the design's LVT flops and its
SLVT clock cells in delay and leakage), and two or three scan flops:

.. list-table:: One island
   :header-rows: 1

   * - Kind (name prefix)
     - Master
     - Count
     - Purpose
   * - ``spare_inv``
     - ``INVx1_ASAP7_75t_R``
     - 8
     - inversion, AND/OR from NAND/NOR, a delay stage for hold
   * - ``spare_nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 6
     - AND and OR terms
   * - ``spare_nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 8
     - OR and AND terms, enables and clears
   * - ``spare_aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - 4
     - and-or (next-state with a load enable), with INV
   * - ``spare_oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - 3
     - or-and (a clear or a hold term)
   * - ``spare_xor2``, ``spare_xnor2``
     - ``XOR2x1_ASAP7_75t_R``, ``XNOR2x1_ASAP7_75t_R``
     - 1 and 1
     - a parity, a compare or an increment bit
   * - ``spare_buf4``
     - ``BUFx4f_ASAP7_75t_R``
     - 2
     - a fanout of up to about 20 loads, or a long wire inside the island's reach
   * - ``spare_buf12``
     - ``BUFx12f_ASAP7_75t_R``
     - 1
     - a long wire: half of a die crossing (115 um, 3.7 kohm and 20 fF by the
       platform's wire estimate) gives about 35 ps of slew at its output pin
       at SS (Liberty) and about 75 ps at the far end, where the wire's own
       RC (74 ps) dominates, so two in a chain cross the 230 um die
   * - ``spare_dffcore``, ``spare_dffdiv2``, ``spare_dffdiv4``
     - ``SDFHx1_ASAP7_75t_L``
     - 2 or 3
     - a new state bit; the design's flops are this master, so a used spare
       flop times as the rest
   * - ``spare_tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 5
     - holds the island's spare inputs low, at most 16 pins a tie cell

A spare flop hangs on its tree's root net, so it can share a leaf only with
registers that hang there too: the root-clocked registers, not those behind
a unit clock gate. An island's two flops therefore take the clock of most
root-clocked registers among the cells it serves; a third takes the second
clock where that clock holds at least a quarter of them. Where the group has
no root-clocked register, every register counts. Each spare flop stands one
row above the root-clocked register of its clock nearest the island's point,
where one lies within 12 um and outside every keep-out, so that the tree
builder puts it on that register's leaf; otherwise it stands in the island's
rows.

A first trial counted every register, gated or not, and put the flops in the
island's rows: 23 flops on ``clk_core``, 57 on ``clk_div2`` and 24 on
``clk_div4`` on the frozen flow's global placement. Most of ``u_vit_a``'s,
``u_vit_b``'s and ``u_lms``'s registers sit behind unit clock gates, so
those flops formed leaves of their own: its tree step (run ``spares-1``,
first placement) built 170 ``clk_div2`` leaves against 132 in release 1.2
and 45 ``clk_div4`` leaves against 34, and ``clk_div4``'s latest leaf came
at 393.8 ps against 375.0 ps (SS, placement estimate), with 85 leaves
delayed by balance buffers against 18 (design review SP-14). With the rule
above, the step on the same global placement gives 44 flops on
``clk_core``, 52 on ``clk_div2`` and 15 on ``clk_div4``, 9 of them from the
reach rule below, and 94 of the 111 stand beside a root-clocked register.
``u_vit_a`` and ``u_vit_b`` (``clk_div2``) fill the east half, ``u_lms``
(``clk_div4``) the south-west, and ``u_frm``, ``u_ffe``, ``u_out`` and
``u_hist`` (``clk_core``) the middle and the north-west.

The majority rule leaves registers without a spare flop of their own clock
in reach. On the frozen base's placement (design review, SP-6), 62 of the
2,332 ``clk_core`` registers have none within 40 um: the five east port
registers of ``u_out`` (128 to 131 um from the nearest ``spare_dffcore``),
``u_out/dec_chunk`` (up to 57 um) and ``u_pf``'s queue registers. So have
28 of ``u_hist``'s 138 ``clk_div2`` registers (up to 55 um). Every
``clk_div4`` register has two or more within 40 um. The step
therefore takes each register that has no spare flop of its clock within
40 um and adds a flop of that clock to the island nearest it, if that
island lies within 40 um, until no such register is left. On the global
placement above this adds 9 flops; the CI floorplan check holds every
register to a spare flop of its clock within 40 um. The release 1.3 run
gives the count.

Count and area
~~~~~~~~~~~~~~

48 islands, one for about 1,540 placed cells (74,000 cells at the global
placement of release 1.2 divided into 48 groups; the step's groups on the
frozen base's clock tree database hold 1,579 or 1,580 cells, its clock
buffers included): 1,632 gates, about 111
flops and 240 tie cells, about 1,983 cells. Area from the masters' LEF sizes
(one row, 0.27 um): 34 gates 3.24 um2 and five ties 0.22 um2 an island,
0.36 um2 a flop: 166 um2 of gates and ties and 40 um2 of flops, 207 um2 in
all, 0.80% of the core (227.88 x 113.94 um, 25,965 um2). The die stays 230.04 x 116.10 um
(26,708 um2, goal at most 27,000 um2).

.. list-table:: Utilization (project measure: cell area over core area)
   :header-rows: 1

   * - Stage
     - Release 1.1 and 1.2
     - Release 1.3, planned
   * - floorplan (synthesized netlist, ``flow/floorplan.py``)
     - 53.6%
     - 53.6%: the spares come after the floorplan
   * - placement (``make measure_utilization``)
     - 53.5%
     - 54.3%
   * - final database
     - 55.6%
     - 56.4%

The release 1.3 run record gives the measured figures.

Placement
~~~~~~~~~

The placed standard cells (taps, fill and decaps apart) are cut by
recursive bisection across the longer side into 48 groups of equal count;
each group gets one island. The islands thus follow the logic and its data
flow: dense units get more, and an island sits among the registers and gates
it would serve. An island stands on the group's cell nearest the group's
centroid, among those whose island keeps clear of every SRAM halo (1.08 um)
and pin channel (2.43 um from the SRAM's pin edge, ``flow/floorplan.py``),
so that no spare sits where global routing needs the channel, and 3 um (x)
and 2 um (y) inside the core. Its cells are put in rows around that point, and
detailed placement legalizes them with the rest. Each cell is on the
floorplan's rows; none is fixed.

The rows are centred on the island's point, at most 4 um wide (a cell that
would pass that width starts the next row), five rows or 1.35 um tall. The
point is refused where that footprint, taken as 5 x 3 um, comes within 1 um
of a keep-out: an SRAM with its halo and, on its pin side, its pin channel.
A first version tested the point alone with a 3 um margin and grew the rows
east and north of it; islands ``i22`` and ``i30`` then put cells 1.5 to
1.6 um into the pin channels of ``u_hist_z0`` and ``u_surv_b0`` (design
review SP-1), and the CI floorplan check failed on it. A spare flop placed
beside a register is refused the same way, with its own 3 x 1 um box.

The reach of an island is 40 um (Manhattan, between cell centres). ECO 1's
need above must lie in spares within 40 um of its nearest load register
(``u_out/record``, ``u_lms/live``); the CI floorplan check
(``scripts/check_floorplan.py``) holds that on every placed database. A
40 um wire is 1.29 kohm and 6.9 fF by the platform's wire estimate. Driven
by an ``INVx1`` at SS (Liberty, 20 ps input slew, no derate) it costs about
65 ps against a short wire: 44 ps in the driver (15 ps at 0.72 fF, 60 ps
at 7.6 fF), 5 ps of wire RC, and 15 ps in the next gate, whose input slew
grows from 17 to 111 ps. A ``spare_buf4`` in front costs about 50 ps for the
same wire: 28 ps of its own delay, 10 ps for the load and 10 ps of slower
stages around it. A cone therefore takes its gates from one island, so that
only its inputs and its output cross the reach, and a path whose setup
slack at SS does not cover 65 ps a hop (50 ps with a ``spare_buf4``) takes
a nearer island.

A new signal taken from an existing register loads that register's ``QN``
with the wire to the first island. ``SDFHx1``'s output delay at SS grows by
about 7 ps a fF (Liberty), so a 38 um first hop (6.6 fF) with a
``spare_buf12`` input (2.2 fF) adds about 60 ps to every path that already
leaves the register. The ECO times those paths too, or takes the signal
from an existing buffer of the net that lies nearer an island.

Connections
~~~~~~~~~~~

- Inputs: every spare gate input and every spare flop's ``D`` is tied low
  by a ``TIELOx1`` of its own island, at most 16 pins a tie cell (under
  20 fF of pins and wire), 5 tie cells an island and 240 in all. A tie net
  stays inside its island, so that taking an input for an ECO changes one
  short net. With inputs low, NAND2, NOR2, INV, AOI21 and OAI21 outputs sit
  at 1 and XOR2, XNOR2 and buffer outputs at 0 or 1; no output toggles.
- Outputs: open.
- dont_touch: every spare gate, every spare tie cell and its net, so that
  repair neither removes, buffers nor resizes them. Spare flops are left
  free, since the clock tree builder must reconnect their clock pins (a
  dont_touch flop stops it).
- Clock: each spare flop's ``CLK`` is on its tree's root net (the ``GCLK``
  of ``u_clk/u_gate_core``, ``u_gate_div2`` or ``u_gate_div4``) before the
  tree is built, so that ``flow/clock_trees.tcl`` puts it on a leaf of its
  own clock with its neighbours, within the leaf's 24 sinks and 20 um, and
  balances it with the rest. About 104 sinks join about 11,200.
- Scan: ``SE`` on ``scan_en``, and ``flow/scan_stitch.tcl`` puts every spare
  flop on a chain of its clock's tree, like any other flop; ``D`` is tied,
  so capture loads 0. A metal-only ECO that uses a spare flop connects its
  ``D`` and adds loads to its ``QN``, and leaves ``SI``, ``SE`` and the
  chain link alone: the flop stays on its chain, shift through it is
  unchanged, and capture observes the new logic. The project's scan test is
  the shift simulation through every chain; it shows the shift path, and no
  run of the project measures capture coverage of the design's flops or of
  a used spare. The spare gates are not tested while they are unused. The
  chains grow with the spare flops: by the trial's counts, two ``clk_core``
  chains of 1,177 and 1,178 flops, four ``clk_div2`` chains of 1,736 or
  1,737 and two ``clk_div4`` chains of 994, against 1,166, 1,722 and 982 in
  release 1.2 (five more on one core chain with ECO 1). The release 1.3
  run record gives the lengths from ``scan_chains.json``.
- Reset: none. ASAP7's scan flop has no reset pin and the design's
  registers reset synchronously, so a spare flop that needs a reset takes it
  through a spare gate in front of ``D`` (an AND from a NAND2 and an INV, or
  an AOI21 that folds it into the next-state term). The reset is the
  internal one of the flop's clock, from ``u_clk``: ``rst_core_n``,
  ``rst_div2_n`` or ``rst_div4_n``, tapped from the nearest branch of that
  net. The port ``rst_n`` is never used: it would release the flop on edge
  r+1, while the rest of its domain stays in reset until the release edge
  (specification, Reset).
- Hold: with ``D`` tied, a spare flop has no data path; its ``SI`` is a
  shift path that the flow's scan hold repair covers. A metal-only ECO that
  uses it checks hold at FF on the new ``D`` path in func and in shift mode,
  and repairs it by wire or with spare ``INV`` pairs and ``BUFx4f`` cells.
  The need can be large. In run ``release-1.1``'s clock report at FF the
  earliest ``clk_core`` sink arrives at 178.0 ps and the latest
  ``clk_div4`` sink at 260.1 ps, 82.1 ps later; within ``clk_div4`` the
  spread is 48.3 ps. With 30 ps of ``clk`` to ``QN``, about 5 ps of hold
  time and the 10 ps hold uncertainty, a short path needs up to about 67 ps
  of added delay. An ``INVx1`` gives about 9 ps at FF and a ``BUFx4f`` about
  16 ps, so one island's 8 inverters and 2 buffers give about 100 ps in all.
  The ECO therefore reads the arrival of both ends before it picks a spare
  flop, and takes delay cells from more than one island where one is short.
  The spare report (``make spare_report``) gives each spare flop's clock
  arrival at SS, TT and FF, one OpenROAD session a corner, joined into
  ``build/clocks/spare_arrivals.txt``. Run ``release-1.4``'s report predates
  this and gives TT only (design review, SP-4).
- Crossings: a spare flop on a path from or to another clock forms a new
  crossing pair, which the 80 ps limit binds like any other. In run
  ``release-1.1``'s clock report at SS, ``clk_core`` sinks arrive from 259.6
  to 302.8 ps and ``clk_div4`` sinks from 301.2 to 350.8 ps, so a new pair
  can reach 91.2 ps, while the existing pairs lie between -49.9 and +60.2 ps.
  The ECO picks a spare flop whose arrival keeps each of its new pairs
  within 80 ps, and its clock report lists them.

Names
~~~~~

``spare_<kind>_i<island>_<n>``: the kind as in the table above, the island
index of two digits (``i00`` to ``i47``), and the cell's number in its kind.
Tie nets are ``spare_tie_i<island>_<n>``. An ECO script finds the spares of
a kind by name (``[$block findInst spare_nor2_i07_3]``, or every instance
whose name matches ``spare_nor2_*``), reads each one's location, and takes
the nearest free one whose inputs are still on a ``spare_tie_*`` net. The
flow log of global placement (``3_3_place_gp.log``, lines ``spares:``) gives
each island's place and flops.

odb refuses to connect a pin of a ``dont_touch`` instance, so the ECO script
clears ``dont_touch`` on each spare that it uses, and on that spare's tie
net, and sets it again after the edit. A metal-only ECO adds, removes,
moves and resizes no cell. Its sign-off configuration therefore sets the
``[frozen]`` goals ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` to 0, fill included, and runs no repair step that inserts
cells.

Power and the trees
~~~~~~~~~~~~~~~~~~~

Spare gates do not toggle. Their leakage and the flops' clock pins are the
cost: about 111 clock pins of 0.49 fF each (``SDFHx1`` LVT, TT Liberty),
44 on 1,062.5 MHz, 52 on 531.25 MHz and 15 on 265.6 MHz: C V^2 f at 0.7 V
gives 19 uW for the pins. The flop's own clock energy is larger: the
Liberty gives 0.25 to 0.52 fJ of internal energy at ``CLK`` a transition,
about 0.5 to 1 fJ a cycle, which makes 39 to 78 uW at the same 78 G cycles a
second. Leaf wire comes on top, and the leakage of 1,983 cells is at most
about 32 uW at the design's mean (1.23 mW over about 75,800 cells). The
spares cost about 0.1 mW, under 0.3% of 42.07 mW (release 1.2, TT). IR
drop follows the cells' current, which the spares barely add: run ``eco1``
reads 0.54% on VSS and 0.49% on VDD against the 2% limit. The trees gain
about 1% of their sinks; the clock report at SS, TT and FF gives the skew
and insertion of the three trees before and after.

Equivalence of the spare flops (release 1.4.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``equiv`` compares the layout netlist with ``files.synth``
register by register. The spare step creates the spare cells after global
placement, so until release 1.4 the synthesized netlist held none of them.
Of the 111 free spare flops, ``equiv`` decided 64 (all 44 on ``clk_core``,
16 of 52 on ``clk_div2``, 4 of 15 on ``clk_div4``) and left 47 undecided, in
runs ``release-1.3-try`` and ``release-1.4`` and again in run
``equiv-spares`` (the tree and final databases of this release's base,
which is release 1.4's). The check's log gives the prover's command,
``&fraig -x -C 1000; &sat -a -z -C 1000``: a fixed limit of 1,000 conflicts a
point, with the 47 left in ``abc.rest.aig``.

The two groups differ in no property of the layout that
``scripts/spare_flop_profile.py`` reads (run ``equiv-spares``,
``runs/equiv-spares/profile_final.txt``):

- Clock: every spare flop's ``CLK`` reaches its root gate through 5 to 7
  buffers and no functional gate; leaves hold 1 to 24 sinks and 1 to 4
  spare flops in both groups.
- ``D`` on a tie net of its island; ``QN`` on the next flop's ``SI`` only.
- Chains: the undecided ``clk_div2`` flops lie on chains 2 to 5 at
  positions 26 to 1,711, the decided ones on the same chains at 26 to 1,734;
  on ``clk_div4`` both groups share chains 6 and 7. Where two spare flops
  follow each other on a chain, the first was decided and the second not
  (4 pairs on ``clk_div2``, 4 on ``clk_div4``), but 39 undecided flops
  follow a design flop, some through hold buffers.
- Islands: both groups spread over islands 8 to 47 (``clk_div2``) and 0 to
  16 (``clk_div4``).

Three attempts, cheapest first (run ``equiv-spares``):

1. Patience. The limit is one of effort, so the configuration's patience
   went from 3 to 30 in a trial. The prover's command kept ``-C 1000``, and
   the same 47 stayed undecided. Patience scales the tools' time-outs only;
   the configurations keep 3.
2. A structure of the decided group. None separates the groups (above), so
   no change of the spare step or the stitch gives every spare flop what
   the decided ones have. Not made.
3. The spare cells in the netlist that ``equiv`` reads. ``make
   synth_spares`` reads the spare list off the placed database
   (``scripts/spare_netlist.py list``: each spare with its master, its
   tie net, its flop's clock domain and scan enable; it stops on a spare
   whose pins are on anything else) and adds the cells under their layout
   names to the synthesized netlist (``1_3_synth_spares.v``): each spare flop
   clocked from its domain's gate output (``clk_core_g``, ``clk_div2``,
   ``clk_div4``), ``D`` on its island's tie net, ``SE`` on ``scan_en``,
   ``SI`` and ``QN`` open. ``files.synth`` names that netlist, and ``equiv``
   pairs each spare by name. ECO 1's ``files.synth`` is its synthesis with
   the same list; ECO 2's leaves out the 66 spares that its assignment uses,
   whose logic pairs with the synthesized RTL. In run ``equiv-spares``
   ``equiv`` then proved every register of the tree and of the final
   database, 6 of 6 items.

The issue's form of attempt 3 adds the spares at synthesis and has the
spare step move them into their islands. Release 1.4.1 takes the list from
the placed database instead, so that its base layout stays release 1.4's
cell for cell: the spare step, the stitch and every later stage are
unchanged, and the hand-off LEF stays the interface record. What ``equiv``
proves is the same for both forms: the final layout holds every spare cell
as the spare step made it, on its domain's clock with its inputs tied, and
every other register as synthesized. Release 1.5, which builds the base
anew, takes the spares into the netlist at synthesis.

ECO 1 on the new base
~~~~~~~~~~~~~~~~~~~~~

ECO 1 stays the all-layer change of release 1.2 and uses no spare. On the new
base the synthesized netlist is the same, so the removed gates keep their
names (``u_lms/_3488_`` ... ``u_out/_2384_``), and the new flops the names
``u_out/record[0]`` to ``record[4]``; the ``[frozen]`` except list stands.
What changes is where the cells are: the placement moves by the spares, so
the leaf that takes the new flops and the nets that the router moves around
the edit differ, and ``nets_rerouted`` may differ from run ``eco1``'s 164;
the goal of 250 stands. The new flops now go inside the box of a leaf below
their clock gate that has room for them (at most 24 sinks) and spans at most
20 um (``flow/eco1/place.tcl``), and the clock step hangs them on the leaf
whose box they widen least (``flow/eco1/clock.tcl``): design review ECO-3.
The leaf report gives the span before and after. ``eco/netlist_diff.py``
leaves the spare flops out of its register comparison (they are in no
netlist's logic); without that it stopped on them as registers missing from
the patched netlist, in a trial on run ``spares-1``'s tree database. The same
trial planned 50 reused nets (4 refuted and replaced) and the same 17 removed
gates as run ``eco1``.

ECO 2 (release 1.4)
-------------------

Release 1.4 adds rule E3 to the function of release 1.2. Ports, latency,
throughput and every other field and rule stay as they are.

- E3. Bit 1 of control register 46 is ``fail_hold``, reset value 0. Each
  block keeps its own copy, taken at its ``w_sob`` as ``freeze`` is. Block
  k's update is dropped for its ``fail`` (E1) only when block k's copy is 1.
  With ``fail_hold`` 0 the update rule is release 1.1's. E2 (``fail_run`` in
  record bits 4:0) is the same for both values. A write to register 46 is a
  configuration change, as every write is (specification, Configuration
  packets and Adaptation, Update rule).

The change comes as four patches under ``eco/eco2/``, applied after ECO 1's
four by ``make eco2_copy`` to a copy of the project in ``build/eco2/src``:
``01-rtl.patch`` (the RTL), ``02-model.patch`` (the reference model and its
tests), ``03-tests.patch`` (the vector generator, the vectors and the Python
tests) and ``04-docs.patch`` (the specification and the interface). Each
applies with ``patch -p1 --fuzz=0``. The frozen RTL in ``rtl/`` and ECO 1's
patches stay as they are. ``signoff/anthem_mlse_eco2.toml`` judges the copy.
The layout is to be a metal-only change of ECO 1's final database, built
from the spare cells of release 1.3. This section is the function part of
the plan; the subsection Spare mapping is the physical side's.

How the RTL makes the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``u_frm``: a new output register ``cfg_fail_hold`` beside ``cfg_freeze``.
  The write of address 46 loads ``packet_value[1]`` into it on the enable
  that loads ``packet_value[0]`` into ``cfg_freeze``, and sets
  ``cfg_change`` as before. ``rst_core_n`` clears it to 0.
- ``u_lms``: four new registers ``set_fail_hold[3:0]``, one a block number.
  Bit ``blk_num`` loads ``cfg_fail_hold`` on the ``clk_div4`` edge that
  takes ``start_req4``, as the other ``set_*`` copies load and as
  ``live[blk_num]`` takes ``!cfg_freeze``. They have no reset, as the other
  ``set_*`` copies: a block's copy is written at its start, before its last
  quad reads it.
- ``u_lms``: E1's clear of ``live[quad_num]`` in ``live_next`` takes one more
  AND term. The condition ``stats_block_ends && stats_block_fail`` becomes
  ``stats_block_ends && stats_block_fail && set_fail_hold[quad_num]``.
- ``anthem_mlse``: one new net ``cfg_fail_hold`` from ``u_frm`` to
  ``u_lms``. No port of ``anthem_mlse`` changes.

The new logic in RTL terms: a 4-to-1 selection of ``set_fail_hold`` by
``quad_num``, one AND input on the clear term of ``live``, the hold-or-load
term of ``cfg_fail_hold`` with its synchronous reset, and the load enables
of ``set_fail_hold``, which are those of the other ``set_*`` copies.

Registers whose next state changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Registers
     - Layout master
     - Synthesis cell (Yosys type)
     - Clock
     - Change and reason
   * - ``u_lms/live[3:0]``
     - ``SDFHx1``, as ECO 1 left them
     - ``$_SDFF_PN0_``
     - ``clk_div4``
     - E3: E1's clear term gains ``set_fail_hold[quad_num]``. The flops keep
       their cell, place and clock.

No other register's next state changes. ``cfg_freeze``, ``cfg_change`` and
the other ``set_*`` copies keep their logic.

New registers
~~~~~~~~~~~~~

The clock nets are those of the synthesized netlist of the ECO 2 copy
(``make synth`` in ``build/eco2/src`` with ``NUM_CORES=4``, the command of
``make eco_synth`` on ECO 2's copy, at ``10b7b4d``: 76,887 cells, 11,201
registers against ECO 1's 11,196, and 196 clock gates, as many as run
``release-1.1``'s clock-gating report counts; no clock gate is new).

.. list-table::
   :header-rows: 1

   * - Register
     - Synthesis cell
     - Clock net
     - Load
   * - ``u_frm/cfg_fail_hold``
     - ``DFFHQNx1`` ``cfg_fail_hold$_SDFFE_PN0P_``
     - ``clk_core_g``, ``u_frm``'s ``clk``: the ``GCLK`` of
       ``u_clk/u_gate_core``, timed as clock ``clk_core``. No synthesis clock
       gate, as for ``cfg_freeze$_SDFFE_PN0P_`` on the same net: the
       enable drives fewer than 8 flops (``CLOCK_GATE_MIN_FLOPS``,
       ``flow/config.mk``)
     - ``D`` is a hold-or-load gate (``OA211x2`` ``_2798_`` with ``BUFx2``
       ``_2799_`` in that synthesis), whose terms are those of
       ``cfg_freeze``'s ``D`` (``_1729_``): the write decode and ``rst_core_n``
   * - ``u_lms/set_fail_hold[i]``, i = 0 to 3
     - ``DFFHQNx1`` ``set_fail_hold[i]$_DFFE_PP_``
     - ``clk_div4`` below the clock gate of block number i's settings
       (``ICGx1`` ``u_lms/_5510_``, ``_5509_``, ``_5508_``, ``_5507_`` for
       i = 0 to 3 in that synthesis): the gate that clocks ``set_limit[i]``,
       ``set_mu_ffe[i]``, ``set_mu_pf[i]``, ``set_occ_min[i]``, ``set_p[i]``
       and ``set_threshold[i]``, 41 flops, 42 with the new one
     - ``D`` is ``cfg_fail_hold`` itself; the gate's enable
       (``start_req4`` and ``blk_num`` = i) is the load

In the layout of release 1.1 ``u_frm``'s configuration registers sit on
leaves of the ``clk_core`` tree below ``u_clk/u_gate_core/u_icg``
(``clock_clk_core_leaf_51`` drives ``u_frm/cfg_tap[47]`` in run
``release-1.1``'s worst func setup path). Which leaf drives
``u_frm/cfg_freeze`` in ECO 1's final database, and the layout names of the
four settings gates, are read from that database by the physical side; the
gates are found by their sinks (``u_lms/set_limit[i][0]$_DFFE_PP_`` and the
others), whose names synthesis keeps. A spare flop on an ungated
``clk_div4`` leaf takes the load as a hold term in its ``D`` cone instead
(``D`` = enable ? ``cfg_fail_hold`` : ``Q``); either form is the same
register.

Timing of E3
~~~~~~~~~~~~

Cycle 0 carries block k's ``w_sob``; the edges are those of Timing of E1.

- The copy. The ``clk_div4`` edge that takes ``start_req4`` of block k, 2 to
  5 cycles after its ``w_sob``, writes ``set_fail_hold[k mod 4]``. A write
  of register 46 comes between blocks, so ``cfg_fail_hold`` holds from its
  write through that edge.
- The use. The edge that clears ``live[k mod 4]`` for block k's ``fail``
  reads the copy, at the end of cycle 1608 to 1611.
- The next write of the same bit. Block k+4's start, at cycle 2050 or later:
  at least 440 core cycles after the use, the margin of E1's clear. An
  aborted attempt keeps ``blk_num``, so it writes the copy of its own
  number, which its retry writes again; an attempt of number k mod 4 comes
  only after block k+3 completes.

Paths and their constraint. ``cfg_fail_hold`` (``u_frm``, ``clk_core``) to
the ``D`` pins of ``set_fail_hold[3:0]`` (``u_lms``, ``clk_div4``) is a
core-to-divided crossing, as ``cfg_freeze`` to ``live`` and every
``cfg_*`` to its ``set_*`` copy are. In ``constraints/anthem_mlse_func.sdc``
``clk_div4`` is a generated clock of ``clk_core`` (``create_generated_clock
-source [get_ports clk_core] -edges {1 2 9}`` on
``u_clk/u_gate_div4/u_icg/GCLK``), and the file has no clock group, false
path or multicycle path. The crossing is therefore timed as one path from
each ``clk_core`` launch edge to the next ``clk_div4`` capture edge: one
core period, 941.2 ps, less the ``clk_div4`` setup uncertainty of 80 ps
(``set_clock_uncertainty -setup 80``, as run ``release-1.1``'s worst func
setup path into a ``clk_div4`` register shows), with 10 ps hold
uncertainty, on-chip variation of 5% on cells and nets, and the clock
arrivals of both trees. The enables of the four settings gates are the
existing ones (``start_req4`` and ``blk_num`` from ``u_frm``), whose
clock-gating checks cross from ``clk_core`` to ``clk_div4`` as before.
``set_fail_hold[3:0]`` and ``quad_num`` to ``live``'s ``D`` stay inside
``clk_div4``: one ``clk_div4`` period, 3,764.7 ps.

What shows the function
~~~~~~~~~~~~~~~~~~~~~~~

The bench compares every output cycle with ``model/anthem_model.py``, which
``eco/eco2/02-model.patch`` gives the rule E3 (``RELEASE_1_4_RULES``;
``RELEASE_1_2_RULES`` gives release 1.2). The cases of E3 sit in the vectors
of runs ``reset`` and ``lms_converge``, written by ``tests/gen_cases.py``
(``eco/eco2/03-tests.patch``; Test vectors, ECO 2 cases in existing runs,
in the copy, lists them). Each starts after a reset, from the reset taps, on a channel with
75% excess gain (``ACQUIRE_CHANNEL``), on which the first blocks count 78
to 102 errors against ``err_limit`` 64 and fail. Each of these resets comes
between blocks: its first low cycle is 1,636 cycles after the ``w_sob`` of
the block before it, four idle cycles after that block's last record word.
A case that writes ``fail_hold`` 1 after its reset sends the packet to
register 46 first: its address word is the first word that the port
accepts, in cycle r + 24 (``PORT_READY``), and ``mu_ffe``'s packet follows
(design review E2R-3). ``tests/test_eco2_bench_cases.py``
checks from the model that each case holds in the generated traffic, and
that each check fails on a generator changed so that its case does not.

.. list-table::
   :header-rows: 1

   * - Case (run)
     - Stimulus
     - Expected (copy, fail, update of each block)
   * - ``acquire_hold_0`` (``reset``)
     - ``fail_hold`` 0, its reset value, not written; first ``w_sob`` at
       divider phase 0, cycle r + 28
     - blocks 0 to 3 fail and their updates are applied; blocks pass from
       block 4 on
   * - ``acquire_hold_1`` (``reset``)
     - ``fail_hold`` 1, in the packet that starts in cycle r + 24, the
       first accepted cycle after the reset; first ``w_sob`` at phase 1,
       cycle r + 33; the second block starts 1,700 cycles after the first,
       so block 0's clear comes while the copies of numbers 1 to 3 still
       hold ``acquire_hold_0``'s 0
     - every block fails and every update is dropped, the first block's
       included; the taps stay at the reset values
   * - ``hold_change_1`` (``reset``)
     - ``fail_hold`` 0 taken at block k+1's ``w_sob``, k the last block with
       1
     - block k's update is dropped; the failing blocks from k+1 on are
       applied
   * - ``hold_change_2``, ``hold_change_3`` (``lms_converge``)
     - from the reset taps with ``fail_hold`` 1, written in the packet that
       starts in cycle r + 24, block k = 0 fails; ``fail_hold`` 0 is taken
       at block k+2's or k+3's ``w_sob``, before block k+3 completes; first
       ``w_sob`` at phase 2 and 3, cycles r + 34 and r + 35
     - as ``hold_change_1``
   * - ``reset_clears_hold`` (``lms_converge``)
     - ``fail_hold`` 1 written and taken by one block and standing at the
       next reset, which comes between blocks: its first low cycle is
       1,636 cycles after that block's ``w_sob``, after the block's record,
       with no block in flight; no write of ``fail_hold`` after the reset
     - as ``acquire_hold_0``: the reset sets ``fail_hold`` to 0

ECO 1's cases that mean E1 (``fail_cfg``, ``frozen_fail``, ``abort_in_run``
and run ``fail_flag``'s E1 part) write ``fail_hold`` 1 with their first
write, so that their failing blocks' updates are dropped as in release 1.2.
``frozen_fail`` writes register 46 as 3 with ``freeze`` for its frozen
block, so that the block's copy holds ``freeze`` 1 and ``fail_hold`` 1,
and as 2 from the next block. The frozen block fails and computes no
update whatever its copy of ``fail_hold`` (specification, Adaptation,
Update rule; design review E2R-1); the model logs it as frozen, not as
dropped for its fail.
Runs ``config_inflight``, ``framing`` and ``fail_flag`` give the same
expected outputs under the rules of releases 1.2 and 1.4.

Runs at ``10b7b4d``:

- ``make eco2_test``: 260 model and script tests pass (83 s).
- ``make eco2_function`` (``build/signoff/eco2_function``): bench 16 of 16
  items, twelve runs; coverage 1,379 of 1,396 lines (98.8%) and 499 of 507
  branches (98.4%), no uncovered point in E3's code; mutants 27 of 30 (90%,
  one set aside) and 17 of 20 in control logic (85%, two proved
  equivalent). The draw holds no mutant of E3's code, and its six
  survivors are release 1.1's 0, 5, 12, 93, 95 and 107 (verification
  plan, Mutants).
- ``make eco2_on_eco1`` (``build/eco2/on_eco1``): the ECO 2 copy's bench on
  ECO 1's RTL passes all twelve runs with vectors generated with
  ``--rules E1,E2`` from the same stimulus, and with release 1.4's vectors
  fails runs ``reset`` and ``lms_converge`` with exactly as many mismatches
  as cycles that differ, 336 and 808, and no check or vector error. The
  other ten runs have no differing cycle and pass. With the ECO 2 copy's
  own RTL in place of ECO 1's (``ECO2_ON_ECO1_RTL=build/eco2/src/rtl``) the
  check fails with 4 problems.

Runs at ``991153b``, with the cases of design review E2R-1 and E2R-3, on
two threads (``ECO2_JOBS=2``, BLAS on one thread), beside two flow runs:

- ``make eco2_copy eco2_test``: 288 model and script tests pass (217 s),
  among them the checks of ``frozen_fail`` under release 1.4, of the
  packet to register 46 in cycle r + 24 and of ``reset_clears_hold``'s
  reset between blocks, each with its changed generator that fails it.
- ``make eco2_function``: bench 16 of 16 items, twelve runs, runs
  ``config_inflight``, ``reset`` and ``lms_converge`` among them (bench
  93 s); coverage 1,379 of 1,396 lines and 499 of 507 branches; mutants 27
  of 30 and 17 of 20 in control, the same six survivors (869 s in all).
- ``make eco2_on_eco1``: release 1.2's vectors pass all twelve runs on ECO
  1's RTL; release 1.4's fail runs ``reset`` and ``lms_converge`` on
  exactly their 336 and 808 differing cycles, as at ``10b7b4d``, since the
  new order of the packets after a reset changes no expected output (52 s).

The planted faults below were run at ``10b7b4d`` and not run again.

Faults planted by hand in copies of ``build/eco2/src`` (under
``build/eco2/planted``, never in ``rtl/`` or the patches), each bench run
twice, from zeros and from all ones (``+verilator+rand+reset+1``); the
unchanged copy passes all twelve runs both ways:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail (zeros; ones)
   * - the clear reads ``set_fail_hold[blk_num]``
     - ``reset``; ``reset``
   * - ``cfg_fail_hold`` loads ``packet_value[0]``
     - ``config_inflight``, ``framing``, ``reset``, ``fail_flag``; the same
   * - the clear term's copy stuck at 0 (release 1.1's rule)
     - ``config_inflight``, ``framing``, ``reset``, ``fail_flag``; the same
   * - the clear term's copy stuck at 1 (ECO 1's rule)
     - ``reset``, ``lms_converge``; the same
   * - ``cfg_fail_hold`` without its reset
     - ``lms_converge``; ``reset``, ``lms_converge``
   * - the clear reads ``cfg_fail_hold`` instead of the copy
     - none; none
   * - ``set_fail_hold[blk_num]`` loads on every ``clk_div4`` edge
     - none; none

Without ``reset_clears_hold`` the fault without reset passed all twelve
runs from zeros; that case was added for it. The last two faults change no
east output under the framing rules. A write of register 46 lands between
blocks, after block k's last sample, and the next ``w_sob`` takes it as a
configuration change, which clears every live bit of the blocks before it;
block k's update needs block k+3 to complete, which starts after that
``w_sob``. So a value that differs from block k's copy at its clear edge
reaches only a live bit that the change clears anyway. The copy of number
``blk_num`` can change only until block k completes, since ``blk_num``
counts completions and no write lands inside a block. This is an argument
from the specification's framing rules and the two bench runs, not a
proof. The RTL keeps the per-block copy that the specification states.

Spare mapping
~~~~~~~~~~~~~

ECO 2 is a scripted stage of make on ECO 1's final database
(``eco/eco2_stage.mk``, ``make eco2_stage``). It changes connections only:
no cell is created, removed, moved or resized, and fill stays. The figures
of this subsection are those of run ``eco2-trial``: the stage at ``p_eco2``
on the ECO 1 database that ECO 1's stage built from run
``release-1.3-try``'s frozen database (commit ``4542f61``). The release run
builds them again; run ``release-1.4`` gave the same assignment report, and ``runs/eco2.rst`` gives its figures.

The steps:

1. ``make eco2_synth``: the ECO 2 copy synthesized with the frozen script.
2. ``eco/netlist_diff.py --prefix eco2`` against ECO 1's synthesized
   netlist, planned on ECO 1's final netlist and DEF (``diff.txt``,
   ``plan.json``).
3. ``eco/spare_map.py``: the plan's gates, and for each new flop whose
   synthesized clock gate is not its tree's root gate its enable term
   ``D' = ENA ? D : Q``, mapped by Yosys' abc onto the spare kinds and
   proved equal to the plan's gates (``mapped.json``).
4. ``eco/spare_assign.py``: the spare cell of each flop and gate, the
   tie nets of the gates left unread (``assign.json``, ``assign.tcl``,
   ``alias.json``, ``spares.txt``). The report ``spares.txt`` gives each
   spare used with its distance; the gates left unread with their masters,
   and each of their cut output nets with the pins left on it; each layout
   net that gains pins (the reused nets and the used spare flops' ``QN``
   nets), with each new pin, its tap (the nearest placed pin of the net)
   and the wire that it adds by a Manhattan estimate before routing; the
   spares left by island; and the spares of each kind and each flop tree
   left within the reach of each register that the ECO changes or adds,
   with the nearest free spare flop of each tree. The script stops before
   any edit when a cut output net keeps a pin, since that net would have
   loads and no driver.
5. ``flow/eco2/edit.tcl``: the connections by metal. The edit's net check
   then fails the step, before any database is written, on a touched net
   with loads and no driver or with more than one driver (an input port
   drives its net, an output port is a load); the gates left unread and
   their tie nets are ``dont_touch``. Then the check: the edited netlist
   against the ECO 2 synthesis, every register and output simulated (the
   used spare flops by the registers that they stand for, ``--alias``, in
   their effective next state), and by SAT ``u_lms/live[3:0]`` and the five
   registers on spare flops, those in their effective next state
   ``ENA ? D : Q`` with ``ENA`` the enable of the synthesized register's
   settings gate (1 for ``cfg_fail_hold``). A hold term wired wrong, with
   its enable tied to 1 or taken from another settings gate, fails that
   proof and stops the stage (design review E2R-6).
6. ``flow/eco2/route.tcl``: the touched nets routed again incrementally, as
   ECO 1's route step does.
7. The measure: hold in func and shift at FF and SS and slew at SS on the
   extracted route (``flow/eco_route_hold.tcl``, margin 5 ps, slew limit
   300 ps), and setup at SS in func mode through each layout net that
   gained pins, with each net's routed length before and after
   (``flow/eco2/setup_through.tcl``; a slack under 0 ps, a net without a
   timed path through it or a net not found fails). What a hold miss does
   now: the hold session writes each endpoint under 5 ps with its hold and
   setup slack to its record, and the step ends with an error that names
   the records. The stage stops there with the routed database of step 6;
   no final database, parasitics or GDS is written, and ``make signoff``
   stops. No step repairs a miss (design review E2R-8, open). A metal-only
   repair would need a step that reads the hold records, takes free spare
   INVx1 pairs or BUFx4f cells within 40 um of each endpoint (about 18 ps a
   pair and 16 ps a buffer at FF, the review's estimates), puts them in
   front of the endpoint's pin by metal as far as its setup slack at SS
   allows, routes the touched nets again and measures again, stopping only
   where no spare fits; or the assignment would take another spare flop
   by its clock arrival (E2R-7). Either needs a trial with a planted miss
   before a release run relies on it.
8. The final database, DEF, netlist, parasitics and GDS, and the GDS
   layers that differ from ECO 1's (``eco/gds_layers.py``).

What the plan changes (run ``eco2-trial``):

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Detail
   * - Registers rewired
     - 4
     - ``u_lms/live[0]`` and ``live[2]`` at their ``D``; ``live[1]`` and
       ``live[3]`` at the head of the buffer chain that feeds only their
       ``D`` (ECO 1's ``u_lms/eco1_18_5500/A``, ``u_lms/eco1_30_3467/A``)
   * - Planned gates (synthesis masters)
     - 31
     - 26 in ``u_lms`` (the four ``live`` cones again from the first nets
       that the layout has, 33 layout nets reused, each proved equal by
       SAT, 1 candidate refuted), 5 in ``u_frm`` (``cfg_fail_hold``'s load
       and reset term)
   * - Spare gates used
     - 61
     - NOR2 15, NAND2 13, INV 12, AOI21 11, OAI21 10 (abc on the spare
       kinds, with the four enable terms)
   * - Spare flops used
     - 5
     - one ``dffcore``, four ``dffdiv4`` (table below)
   * - Gates left unread, tied off
     - 25
     - all in ``u_lms``: the old ``live`` cones, 18 of them ECO 1's
       ``eco1_*`` gates. Their inputs join the nearest spare tie net with
       room (at most 16 pins a net, none over), their outputs are cut; their
       25 output nets go, none keeping a pin. They stay in place, with
       their tie nets dont_touch, and carry the property
       ``eco_tied_spare``. They are not counted as spares:
       ``spare_assign.py`` takes only ``spare_*`` cells, and 20 of the 25
       have masters outside the kinds that ``spare_map.py`` maps onto
       (AND3 4, OA211 4, AND4 2, AO21 2, AOI211 2, OA21 2, OA33 2, OR3 2;
       NAND2 3 and OAI21 2 are spare kinds). ``spares.txt`` lists them with
       their masters for a later ECO (design review E2R-11).
   * - Nets whose pins change
     - 157
     - 96 layout nets and 61 new nets (``spares.txt``); 132 after the edit,
       since the 25 output nets of the tied-off gates go

The new registers, each on the free spare flop of its tree nearest the
centre of the placed cells that it connects (``near`` in the plan):

.. list-table::
   :header-rows: 1

   * - Register
     - Spare flop (island)
     - Distance from the centre
     - ``D``
   * - ``u_frm/cfg_fail_hold``
     - ``spare_dffcore_i05_1`` (05)
     - 7.72 um
     - the load and reset term, as synthesis gives it: the synthesized
       register has no clock gate, so the spare on the ``clk_core`` root
       takes its ``D`` as it stands
   * - ``u_lms/set_fail_hold[0]``
     - ``spare_dffdiv4_i14_0`` (14)
     - 11.77 um
     - ``_2078_ ? cfg_fail_hold : Q``: the enable of the settings gate
       ``u_lms/_5612_`` held in ``D``
   * - ``u_lms/set_fail_hold[1]``
     - ``spare_dffdiv4_i15_1`` (15)
     - 29.81 um
     - the same with ``_5611_``'s enable ``_2079_``
   * - ``u_lms/set_fail_hold[2]``
     - ``spare_dffdiv4_i15_0`` (15)
     - 30.29 um
     - the same with ``_5610_``'s enable ``_2080_``
   * - ``u_lms/set_fail_hold[3]``
     - ``spare_dffdiv4_i16_0`` (16)
     - 30.56 um
     - the same with ``_5609_``'s enable ``_2081_``

Each used spare flop stays on its leaf and its scan chain: its ``QN`` net,
the chain's link to the next flop's ``SI``, now also feeds the ECO's gates,
and its ``SE`` stays on ``scan_en``. Shift mode therefore shifts through it
as before, and a capture loads the new function. What shows it: the scan
flush through every chain on ECO 2's final netlist with ECO 1's chain plan
(``make eco2_scan_flush``, run by ``make eco2_signoff``). Capture coverage
is not measured by any run of the project.
The enable term gives the root-hung flop the synthesized register's load
on the same ``clk_div4`` edges; with ``scan_en`` 1 the scan mux takes
``SI`` as the gated register's clock would. No spare flop moves to another
clock net, so the trees keep their cells, places and sinks.

The gates by island (island centre at its first tie cell, um): 13 at
(70.7, 31.6) 22, 14 at (72.5, 45.9) 19, 16 at (99.7, 28.6) 11, 17 at
(97.4, 43.5) 4, 05 at (47.1, 46.4) 2, 08 at (51.2, 65.6) 2, 18 at (65.6,
64.5) 1. Every spare lies within 30.56 um (Manhattan) of the centre of the
cells that it connects, 11.72 um on average; the stage's reach is 40 um,
as in the spare plan. ``u_lms/live[3:0]`` sit at (77.8 to 78.8, 33.5 to
35.4) and ``cfg_freeze`` at (75.3, 34.3), between islands 13 and 14.

Spares near the logic (run ``release-1.4``'s ``spares.txt``, spares left
by island). Islands 13, 14, 16 and 17 lie 10 to 28 um from
``u_lms/live[3:0]`` (78.3, 34.4 um). Before ECO 2 they held AOI21 16, OAI21
12, NAND2 24, NOR2 32 and INV 32; after it they keep AOI21 6, OAI21 2, NAND2
12, NOR2 17 and INV 23: island 13 has no NAND2, AOI21 or OAI21 left, island
14 no AOI21 or OAI21, and island 16 no OAI21 (NOR2 4 of 8, NAND2 4 of 6).
Islands 05 (INV 7, NAND2 5, one ``spare_dffcore``), 08 (INV 6), 15 (no
``spare_dffdiv4``), 17 (AOI21 3, OAI21 2, NAND2 5, NOR2 7) and 18 (AOI21 3)
are below their mix; every other island keeps its full gate mix. ECO 2
used AOI21 11 and OAI21 10, so a further change of its size on ``live``'s
logic does not fit in those four islands and would reach further, or be
restructured onto kinds that are there. The 25 tied-off gates are not in
these counts. Flops: of the five ``spare_dffdiv4`` of islands 14 to 16, one
is left, in island 16, whose first tie cell lies about 27 um from ``live``
(a spare flop stands within 15 um of its island); the other ten free
``clk_div4`` flops are in islands 00, 02, 03, 06, 09 and 10, whose distance
from ``live`` that report does not give. From the next run on,
``spares.txt`` gives the spares of each kind and each flop tree left within
40 um of each register that the ECO changes or adds, and the nearest free
spare flop of each tree (design review E2R-10).

What a further need does. ``spare_assign.py`` takes, for each new
register, the nearest free spare flop of its tree, and for each gate the
nearest free spare of its kind. Where that spare lies beyond the reach of
40 um, or a kind runs out, it stops with the spare and its distance, before
any edit. For gates the plan then restructures the logic onto kinds that
are there. Restructuring does not replace a flop: a further ``clk_div4``
register takes either a free ``spare_dffdiv4`` beyond 40 um, with the reach
raised for that run (``ECO2_REACH_UM``) and the longer hop timed by step 7
(hold at FF and SS, setup at SS through the nets that gain pins) and by
sign-off, or an all-layer ECO as ECO 1 was, which places a new flop and
which ECO 2's ``[frozen]`` keep list does not allow.

New paths and their expected timing. The crossings from ``clk_core`` to
``clk_div4`` are ``cfg_fail_hold`` and the settings gates' enables
(``u_lms/_2078_`` to ``_2081_``, from ``start_req4`` and ``blk_num`` of
``u_frm``) to the ``D`` of the four spare ``dffdiv4`` flops, which before
the ECO ended at the gates' ``ENA`` pins (design review E2R-7). The
longest runs from the spare flop in island 05 through an inverter and up to
55 um of wire to island 16, then an AOI21 or OAI21 pair. The budget at SS is one core
period less the 80 ps setup uncertainty, 861 ps; four gate stages and the
wire come to well under 300 ps, so setup at SS keeps more than 500 ps.
Hold at FF: the path has at least the flop's clock-to-output and two gate
stages, against the 10 ps hold uncertainty and the skew between a
``clk_core`` leaf and a ``clk_div4`` leaf. ``set_fail_hold`` and
``quad_num`` to ``live`` stay inside ``clk_div4``. The measure of run
``eco2-trial`` on the extracted route found no endpoint under 5 ps of hold
at FF or SS in func or shift mode and no net over 300 ps of slew at SS,
with no buffer; sign-off's slack check gives the slacks per mode and
corner (``runs/eco2.rst``).

Existing nets that gain pins. The reset term of ``cfg_fail_hold`` reads
the net ``rst_core_n`` where the reuse rule finds it, at the root of the
core reset's buffering, not at the buffered branch nearest the spare cone
that the spare rule names (design review E2R-9, open in that part). The
settings gates' enables ``_2078_`` to ``_2081_`` gain the hold terms' pins
in islands 14 to 16, and each used spare flop's ``QN`` net gains the
ECO's gates. Their existing paths, every ``clk_core`` register's
synchronous reset and the four clock-gating checks among them, carry that
load and wire. ``spares.txt`` gives each such net with the pins, taps and
estimated wire that it gains, and step 7 times setup at SS in func mode
through each of them on the extracted route, with its routed length before
and after; a slack under 0 ps stops the stage before sign-off.

The ``[frozen]`` table of ``signoff/anthem_mlse_eco2.toml`` compares ECO
2's final database with ECO 1's (``start =
"build/eco1/final/6_final.odb"``), so ECO 1's own cells and nets count in
none of its figures (design review E2R-12). Its keep list:
``base_layers`` (every cell in its place, fill too), ``ports``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree``. It has no exception: no cell
is added, removed, moved or resized, and no spare flop changes clock net.

The ECO's goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Goal
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - 0 each
   * - ``nets_rerouted``
     - the edit's 157 nets, 132 routed again and 25 removed, and the
       neighbours that the router moves. A removed net counts: it loses
       its metal as a net routed again changes it. Run ``release-1.4``
       measured 160 at sign-off, 3 more than the edit's 157 (run record
       Run eco2, Sign-off)
     - at most 200: set before the release run as the 132 touched nets and
       68 neighbours; it stands on run ``release-1.4``'s 160 with 40 nets
       (25%) of margin for a base built again, whose router may move more
       neighbours (design review E2R-13)

ECO 3 (release 1.4.2)
---------------------

Release 1.4.2 mends two faults of release 1.4's RTL, the frozen RTL with
ECO 1 and ECO 2. No rule of the specification changes: ports, latency,
throughput, every field and the expected outputs of the bench's twelve runs
stay as they are. The change comes as two patches under ``eco/eco3/``,
applied after ECO 1's and ECO 2's by ``make eco3_copy`` to a copy of the
project in ``build/eco3/src``: ``01-rtl.patch`` (the RTL) and
``03-tests.patch`` (the bench, the bench runner, the vector generator, the
vectors and the Python tests). The model, the specification and the
interface need no change. ``signoff/anthem_mlse_eco3.toml`` judges the copy;
its layout part (``eco/eco3_stage.mk``) is the physical side's.

The two mends
~~~~~~~~~~~~~

- Error ring (``u_lms/u_front``). The error of a gradient step waits in
  ``error_ring`` from that step, 16 + C + 4k, to the end of its window,
  16 + 2C + 4k, with C = (``FFE_TAPS`` - 1) / 2 (specification, Adaptation,
  FFE gradient). A write finds floor(C/4) older entries unread, one of them
  read on the write's edge when C is a multiple of 4, so the ring needs
  floor(C/4) + 1 entries. ``RING_DEPTH`` is that count rounded up to a power
  of two of at least 4, and ``ring_write`` and ``ring_read`` have
  log2(``RING_DEPTH``) bits: 4 entries and 2-bit pointers from 23 to 31
  taps, 8 entries and 3-bit pointers from 33 to 39. ``ring_no_overwrite``
  fires when a write finds all ``RING_DEPTH`` entries in use. The other
  step-schedule structures of the adaptation hold at every tap count from
  23 to 39 as they stand: the gradient accumulators' 21 bits bound the
  largest block sum, which is at 23 taps (102 gradient steps; 94 at 39);
  ``x_history`` holds ``FFE_TAPS`` - 4 samples; the alignment delay and the
  step phases follow from C; the shift by ``mu_ffe`` and the two update
  slots have more time at a larger C, since a block's first gradient step
  comes at its step 16 + 2C; ``u_stats`` and ``u_apply`` have no step that
  depends on C.
- Assertions in a scan shift. A shift clocks every register from ``tck``
  with every clock gate open (integration notes, Scan test), outside the
  schedule that the assertions check. In each unit that has assertions
  (``anthem_clk``, ``anthem_hist``, ``anthem_lms``, ``anthem_lms_front``,
  ``anthem_lms_grad``, ``anthem_out``, ``anthem_pf``, ``anthem_vit``,
  ``anthem_vit_buffer``, ``anthem_vit_traceback``), the simulation-only
  ``reset_seen`` that holds them is cleared while ``test_mode`` is 1 and set
  again by the unit's first reset after ``test_mode`` returns to 0. The
  units other than ``anthem_clk`` read ``test_mode`` upwards from ``u_clk``,
  since an input port would stay in the synthesized netlist. Synthesis
  defines ``SYNTHESIS`` and builds none of it. Run ``test_mode``, which
  the bench clocks from ``tck`` with ``test_mode`` at 1 from start to end,
  therefore runs with every assertion held.

The 23-tap netlist
~~~~~~~~~~~~~~~~~~

At 23 taps ``u_lms/u_front`` keeps its registers, their names and widths
(``error_ring[0]`` to ``[3]``, 2-bit ``ring_write`` and ``ring_read``).
Synthesis writes each cell's source line and column into ``1_2_yosys.v``,
and none of them moves: ``RING_DEPTH`` stands on a line that was blank, the
ring's comment keeps its eight lines, the pointer increments add ``1'b1``
where they added ``2'd1`` (the same count of characters), and
``anthem_pf``'s simulation-only block, the one with synthesized code after
it, keeps its line count; the other blocks end their files.
``make eco3_netlist_same`` synthesizes ECO 2's and ECO 3's copies as
``make eco2_synth`` does, with ``NUM_CORES=4``, and compares the two
``1_2_yosys.v``. At ``d097ebe`` they are byte-identical (SHA-256
``3386fa53...``, 11,201 registers, 318 s for both). The equivalence of the
23-tap design is therefore that of one file with itself, and ECO 2's
layout stands for ECO 3: ``signoff/anthem_mlse_eco3.toml`` names ECO 2's
final database and GDS as ECO 3's. Sign-off takes no ``[frozen]`` start
that is the final layout itself, so ECO 3's ``[frozen]`` and goals are ECO
2's: a metal-only change on ECO 1's final database, 0 cells added, removed,
moved or resized, at most 200 nets rerouted. ``make
eco3_netlist_same_bad`` shows the comparison failing on a copy of ECO 3's
with one line added at the top of ``anthem_lms_front.sv`` (``d097ebe``,
161 s).

What shows the function
~~~~~~~~~~~~~~~~~~~~~~~

The bench holds at most twelve runs and overrides no parameter, the design
stands in it once, and sign-off's mutants read the RTL through Yosys
without parameters, so a bench that sets ``FFE_TAPS`` does not build there.
ECO 3's cases are therefore three runs of their own, written by the copy's
``tests/gen_cases.py`` (the copy's ``tests/cases/README.rst``, ECO 3 runs):

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Judged by
   * - ``taps39``, ``taps33``
     - the design at 39 or 33 taps, from the reset taps; the packet 41, 0,
       5, 0, 0 in cycles r + 24 to r + 28 (``mu_ffe`` 5, ``mu_pf`` 0); eight
       blocks back to back from r + 29 on the channel 7 (a(n) + 0.3 a(n-1) +
       0.1 a(n-2)) with noise of sigma 1.5; expected outputs from the model
       at that tap count, equal to the 23-tap model's up to block 4, the
       first that uses an applied update
     - sign-off's design and bench checks of the copy's ``design_t39.json``
       and ``design_t33.json`` (``make eco3_taps``,
       ``signoff/anthem_mlse_eco3_taps.toml``). ``eco/design_taps.py``
       writes them from the copy's ``design.json``: their top is
       ``anthem_mlse_taps`` (the copy's ``tb/anthem_mlse_taps.sv``), which
       holds ``anthem_mlse`` at ``FFE_TAPS`` = ``ANTHEM_FFE_TAPS``, a define
       of the design
   * - ``scan_shift``
     - a block with its ``w_sob`` in cycle r + 24; 100 idle cycles after
       its last sample, with both clocks low, ``test_mode`` 1, 1 ns later
       ``scan_en`` 1, 2,048 ``tck`` edges at 100 MHz with random ``scan_in``
       and ``rst_n`` high, then ``scan_en`` and ``test_mode`` 0; a reset of
       8 cycles, the taps and five checked blocks. Bit 6 of the stimulus
       word that starts the reset marks the shift.
     - an ``[[extra_bench]]`` of ``signoff/anthem_mlse_eco3.toml``, which
       sign-off runs in its coverage and mutants (every run must pass
       without a mutant), not in its bench check and not at a release

``make eco3_on_eco2`` (``eco/eco3_on_eco2.sh``, judged by
``eco/judge_eco3_on_eco2.py``) builds the copy's bench with the project's
runner as sign-off builds it, on ECO 2's RTL and on ECO 3's. ``make
eco3_on_eco2_bad`` runs it with ECO 3's RTL in the place of ECO 2's, where
it must fail: at ``d097ebe`` it fails with 4 problems, the four judged
failures on ECO 2's RTL (126 s).

Runs at ``d097ebe``, one after another on at most 4 threads (run record
``eco3-function``):

- ``make eco3_test``: 374 model and script tests pass (181 s), among them
  ``tests/test_eco3_bench_cases.py``: the ring's depth in
  ``anthem_lms_front.sv`` against the schedule at every tap count from 23
  to 39, and each case in the generated traffic, each check failing on a
  generator changed so that its case does not hold.
- ``make eco3_function`` (``build/signoff/eco3_function``, 466 s): lock 2
  of 2, design 14 of 14, bench 16 of 16 items (the twelve runs); coverage
  1,397 of 1,414 lines (98.8%) and 509 of 517 branches (98.5%), no
  uncovered point in ECO 3's code; mutants 27 of 30 (90%, one set aside)
  and 17 of 20 in control logic (85%, two proved equivalent). The six
  survivors are the faults of ECO 2's six (verification plan, Mutants,
  survivors 0, 5, 12, 93, 95 and 107), numbered 0, 5, 11, 93, 96 and 108
  in this draw.
- ``make eco3_taps`` (22 s): design 14 of 14 and bench 5 of 5 items at 39
  and at 33 taps; the bench prints 39 and 33 taps.
- ``make eco3_on_eco2`` (119 s): on ECO 2's RTL the twelve runs pass;
  ``taps39`` stops on ``u_lms.u_front.ring_no_overwrite`` at 1,156 ns
  (cycle 1,228) and ``taps33`` at 1,151 ns; ``scan_shift`` stops on
  ``u_hist.fifo_no_underflow`` at 6,003 ns, about 540 ``tck`` edges into
  its shift. Built without assertions, ``taps39`` fails with 304
  mismatches from cycle 3,259 (block 4's decision 22) and no check or
  vector error, while ``taps33`` and ``scan_shift`` pass: at 33 taps the
  ring keeps its data, and after the shift and its reset the blocks work
  as specified. On ECO 3's RTL all fifteen runs pass, and in
  ``scan_shift`` with the copy's ``tb/anthem_reset_seen_probe.sv`` each of
  the 13 units with assertions ends with ``reset_seen`` 1 after two rises
  and one fall, so its checked blocks run with the assertions on.
- A sweep outside make, on the same RTL patch before ``d097ebe``: the
  traffic of ``taps39`` at every odd tap count from 23 to 39, the expected
  outputs from the model at that count, each built with and without
  assertions. On ECO 2's RTL 23 to 31 taps pass, 33 stops on
  ``ring_no_overwrite`` and passes without assertions, and 35, 37 and 39
  stop on it and fail without assertions with 270, 183 and 206
  mismatches; on ECO 3's RTL all eighteen builds pass.

Not covered: the tap runs count in neither coverage nor mutants, whose
bars are those of the 23-tap design; ``scan_shift`` is in neither
sign-off's bench check, its gate-level simulation nor a release's coverage
and mutants, and no netlist has been simulated through a scan shift by
the bench; run ``test_mode`` holds its assertions from start to end.

Power plan (release 1.5)
------------------------

Breakdown of the frozen final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``power-base`` is sign-off's power check on the frozen final database of
``make finish`` at ``1e1c2bd``, which is release 1.4's base and has release
1.4.1's base layout: the workload at TT in mode ``func``, ``clk_core`` at
941 ps for 5,965 ns, extracted parasitics, activity from a run without cell
delays (glitches not counted). It reads 42.603 mW, the figure of the frozen
design in run ``release-1.4``. ``make power_breakdown``
(``scripts/power_breakdown.py``) puts each of its 182,288 rows into one
group; the groups add up to the check's ``power_mw`` (run record Run
power-base, The breakdown).

.. list-table:: Power by group, mW, run ``power-base`` (TT, workload)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Fixed
     - Total
     - Share
   * - Clock tree buffers and inverters
     - 1,740
     - 3.816
     - 2.083
     - 0.086
     - 0
     - 5.985
     - 14.0%
   * - Clock gates (3 root, 193 unit)
     - 196
     - 0.093
     - 0.036
     - 0.009
     - 0
     - 0.137
     - 0.3%
   * - Registers
     - 11,191
     - 5.954
     - 0.838
     - 0.032
     - 0
     - 6.823
     - 16.0%
   * - Hold buffers
     - 2,642
     - 0.125
     - 0.153
     - 0.002
     - 0
     - 0.280
     - 0.7%
   * - Spare cells
     - 1,983
     - 0.098
     - 0.000
     - 0.000
     - 0
     - 0.099
     - 0.2%
   * - SRAMs
     - 8
     - 11.474
     - 0.041
     - 1.031
     - 9.600
     - 22.146
     - 52.0%
   * - Combinational logic (1,473 repair buffers among them)
     - 62,890
     - 3.408
     - 3.647
     - 0.075
     - 0
     - 7.130
     - 16.7%
   * - Port buffers, ties, scan output gates, fill, decap and tap cells
     - 101,638
     - 0.002
     - 0.002
     - 0.000
     - 0
     - 0.004
     - 0.0%
   * - Total
     - 182,288
     - 24.970
     - 6.799
     - 1.235
     - 9.600
     - 42.603
     -

The groups follow the flow's names and the clock paths. A trace from
``clk_core`` and ``tck`` through buffers, the clock mux and the clock gates
to the clock pins of registers and SRAMs finds the clock cells: the tree
step's ``clock_*`` buffers, the clock ports' buffers and the mux's AO22 (5 uW
together), and the ICGs. Hold buffers are ``eco_hold_*`` and
``eco_route_hold_*``; spare cells ``spare_*``; repair buffers ORFS's
``place``, ``wire`` and ``load_slew``. Fixed is the 1.2 mW of each SRAM in
the limits file's ``[power] macro_mw``, which sign-off adds to the rows.

Switching power stands in the row of the cell that drives the net, so the
clock nets' switching, 2.119 mW, is in the tree buffers' and gates' rows.
The SPEF's wire capacitance and each driver's transitions split it:

.. list-table:: Clock nets, mW, run ``power-base``
   :header-rows: 1

   * - Nets
     - Count
     - Wire, pF
     - Switching
     - Wire
     - Load pins
   * - All clock nets
     - 1,936
     - 4.758
     - 2.119
     - 0.693
     - 1.426
   * - Leaf nets (to 11,302 register and 8 SRAM clock pins)
     - 1,091
     - 3.095
     - 1.397
     - 0.414
     - 0.983

The tsv gives one internal figure per flop. 1,430 flops keep ``D`` and
``QN`` still through the workload, the 111 spare flops among them; they
spend 0.6267 fJ a clock transition (10% to 90%: 0.6262 to 0.6287 fJ), which
is their clock pin's energy. That energy times each register's clock
transitions estimates the registers' clock pin part:

.. list-table:: Registers by clock, mW, run ``power-base``
   :header-rows: 1

   * - Clock
     - Flops
     - Mean clock, MHz
     - Internal
     - Clock pin (estimate)
     - Rest
   * - ``clk_core``, not gated
     - 1,803
     - 1,062.5
     - 2.700
     - 2.401
     - 0.299
   * - ``clk_core``, behind unit gates
     - 529
     - 142.8
     - 0.150
     - 0.095
     - 0.055
   * - ``clk_div2``, not gated
     - 1,808
     - 530.9
     - 1.458
     - 1.203
     - 0.255
   * - ``clk_div2``, behind unit gates
     - 5,080
     - 126.2
     - 1.331
     - 0.803
     - 0.528
   * - ``clk_div4``, not gated
     - 275
     - 265.4
     - 0.111
     - 0.091
     - 0.019
   * - ``clk_div4``, behind unit gates
     - 1,689
     - 67.0
     - 0.192
     - 0.142
     - 0.050
   * - ``clk_core`` ahead of the root gates (``u_clk``)
     - 7
     - 1,062.7
     - 0.012
     - 0.009
     - 0.002
   * - All registers
     - 11,191
     -
     - 5.954
     - 4.745
     - 1.209

Leakage by threshold class (run ``power-base``): LVT 0.047 mW over 26,690
cells, RVT 0.004 mW over 47,275, SLVT 0.152 mW over 6,814, the SRAMs 1.031
mW over 8; 1.235 mW in all. Of the SLVT leakage, the clock tree holds 0.086
mW (1,732 cells), the clock gates 0.009 mW (196) and combinational logic
0.058 mW (4,886).

What the figures suggest:

- SRAMs: 22.146 mW, 52.0% of the total. 9.600 mW of it is the fixed figure
  of the limits file and 11.474 mW the kit's SRAM Liberty internal power;
  sign-off marks both as estimates. The rest of the design takes 20.457 mW.
- Clock network: tree buffers 5.985 mW, clock gates 0.137 mW and the
  registers' clock pins 4.745 mW (estimate) come to 10.867 mW, 25.5% of the
  total and 53.1% of the 20.457 mW outside the SRAMs. Clock wire is 0.693
  mW of it, 0.414 mW on the leaf nets.
- Registers: the clock pin estimate is 79.7% of their internal power. The
  3,611 registers that no unit gate stops, on ``clk_core`` and ``clk_div2``,
  account for 3.604 mW of the estimate (76.0%); the 7,298 behind unit gates
  for 1.040 mW.
- Combinational logic: 7.130 mW, 16.7%; repair buffers 0.683 mW of it.
- Hold buffers 0.280 mW (0.7%) and spare cells 0.099 mW (0.2%), nearly all
  the spare flops' clock pins.
- Leakage: 1.235 mW, 2.9% of the total; the SRAMs hold 83.5% of it. Of the
  standard cells' 0.204 mW, SLVT cells, 8.4% of the cells, give 0.152 mW
  (74.5%).
