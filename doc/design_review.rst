ANTHEM-MLSE design review
=========================

The plan was reviewed against the requirements before any RTL, by working
concrete cases through it. Each row gives the failing case, its severity, the
fix now in the specification and the test or run that shows it handled. The
state column says what has been run.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
     - State
   * - DR-1
     - With 61/62-cycle gaps ``w_sob`` meets all four divider phases and the
       last decision moved by 1 to 3 cycles.
     - high
     - Latency is a fixed count of core cycles from ``w_sob``; ``u_out``
       releases on that count with slack over the latest data.
     - bench ``test=spacing``; latency check in every run
     - closed: ``test=spacing`` passes, latency 1088 on all four phases
   * - DR-2
     - A target written at ``w_sob`` changed about 100 decisions of the block
       still in the decoder.
     - high
     - Each unit takes a block's values when that block's first sample
       reaches it.
     - bench ``test=config_inflight``
     - closed: passes
   * - DR-3
     - A branch metric without the energy term decodes a noiseless
       (1, 1, 1) as (3, 3, 3).
     - high
     - ``BM = E - y r / 32`` with ``E = r^2 / 512`` per hypothesis.
     - model tests ``test_noiseless_decodes_without_error`` and ``test_energy_term_is_needed``; bench ``test=noiseless``
     - closed: both pass
   * - DR-4
     - Divider clock-to-Q put 71 to 88 ps between core and divided registers.
     - high
     - Three equal root gates on one source; the counter drives only the
       enables.
     - skew script at every crossing pair, SS and FF
       (``flow/clock_report.tcl``)
     - closed for the crossings: with the project's trees in the flow
       (``flow/hooks/pre_cts.tcl``), on the routed database of run
       ``full-pass`` with extracted parasitics, every crossing register pair
       is within -44.3 to +31.3 ps at SS and -31.2 to +21.0 ps at FF, and
       the divided trees' means lie within 22 ps of clk_core's
       (``runs/full-pass.rst``, ``flow/clock_report.tcl``)
   * - DR-5
     - A trunk fed from the west edge spread arrivals by about 120 ps.
     - high
     - Trunks to the centre, then equal branches; gated branches balanced.
     - skew script; signoff clocks
     - closed in run ``closure-1`` and again in run ``release-1.0``, the
       release run (``flow/clock_report.tcl`` on the final database with its
       extracted parasitics, ``runs/reports/release1_final_clocks_*.txt``):
       at SS, ``clk_core`` 302.5 ps mean and 328.0 ps max with 41.8 ps of
       skew, ``clk_div2`` 346.3/389.1 ps with 75.8 ps, ``clk_div4``
       333.8/351.3 ps with 46.9 ps; crossing pairs within -51.0 to
       +70.4 ps. TT and FF are within the limits too, and sign-off's
       ``clocks`` check passes. Unit gates take a stage's place, SRAMs have
       leaves at their pins, and early leaves are delayed toward the latest
       (specification, Clock trees). Run ``full-pass`` had 483 to 521 ps
       mean at SS and up to 120 ps of skew
   * - DR-6
     - Divided domains left reset after the core domain, so an early packet
       was lost and outputs were unknown.
     - high
     - All domains take reset on their own edges and leave it on one div4
       edge; the port waits 24 cycles.
     - bench ``test=reset``
     - closed: passes
   * - DR-7
     - A block's error count is not complete in its own status slot.
     - medium
     - Block k's record carries block k-1's counters.
     - every record compared in ``test=workload``
     - closed: passes
   * - DR-8
     - An early ``w_sob`` made two blocks' outputs collide.
     - high
     - A broken block is aborted in every unit and yields no slot.
     - bench ``test=framing``
     - closed: passes
   * - DR-9
     - Updates measured before a write or a freeze were added after it.
     - medium
     - A configuration change drops every update of an earlier block.
     - model test ``test_update_dropped_by_write_taken_in_between``; bench ``test=config_inflight``
     - closed: both pass
   * - DR-10
     - Gradient windows reached samples that are never read.
     - medium
     - FFE errors only at steps 16+C to 239-C; post-filter sum from step 18.
     - model tests ``test_gradient_windows_inside_decided_steps`` and ``test_error_terms_use_steps_17_and_18``; bench ``test=lms_converge``
     - closed: both pass
   * - DR-11
     - 170 x 85 um at 54% left less area a cell than the smallest gate.
     - high
     - Outline sized from the first synthesis with flops as scan flops.
     - floorplan generator and utilization script
     - closed: 53.7% on a 257.0 x 128.5 um core
   * - DR-12
     - With ``rst_n`` low from power-up, the divider waits for a low sample
       that follows a high one and never clears; in a four-state simulation
       of the gate netlist the divided clocks, the internal resets and
       ``e_valid``, ``e_sob`` and ``e_stat`` stay unknown from cycle 34 until
       a second reset. The RTL hides it: its ``if`` takes the clear branch
       on an unknown ``reset_low_seen``.
     - medium
     - Release 1.0: the specification (Reset, Power-up) asks for ``rst_n``
       high on one ``clk_core`` edge before the first reset. Release 1.1: a
       divider that a power-up reset alone defines, with the divided clocks
       running during reset.
     - ``make reset_x_final`` (high first) and ``make
       reset_x_final_power_up`` (low from time 0) on the final netlist
     - open: the power-up case fails on release 1.0 (``signoff/pending``,
       ``reset_x_power_up``)

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
     - State
   * - R2-1
     - With ``p`` adapting and the target written only by packet, the
       decoders kept a stale target and clean data decoded wrongly.
     - high
     - The target is derived from the block's ``p``, ``h = (1, 1+p, p)``;
       a target write sets the starting ``p``.
     - model tests ``test_target_follows_p`` and ``test_whitening_moves_p_and_the_target``; bench ``test=whitening``
     - closed: both pass; p moves from 0 to -72
   * - R2-2
     - One shadow copy in ``u_lms`` was overwritten by the next packet before
       its block's decisions arrived.
     - medium
     - Four settings slots, one per block number.
     - model test ``test_threshold_written_for_next_block_keeps_this_block``; bench ``test=spacing``
       (thresholds written between blocks in flight)
     - closed: both pass
   * - R2-3
     - Aborted blocks broke the k+D rule and let a good block overwrite a
       history quarter still to be read.
     - high
     - Blocks are numbered by completion; a restart reuses the number, ring
       quarter, survivor bank and settings slot.
     - bench ``test=framing`` (a complete block, then three early
       ``w_sob`` after 10, 3 and 1 samples, then a complete block)
     - closed: passes
   * - R2-4
     - Two rules put a framing error in records three blocks apart.
     - medium
     - One rule: the first complete block whose ``w_sob`` comes at or after
       the error reports it.
     - model test ``test_framing_error_goes_to_first_block_at_or_after_it``; bench ``test=framing``
     - closed: both pass
