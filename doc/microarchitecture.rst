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
