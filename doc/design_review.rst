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
       ``clocks`` check passes. Closed again in run ``release-1.1``
       (``runs/reports/release11_final_clocks_*.txt``): at SS ``clk_core``
       285.8/302.8 ps with 43.2 ps, ``clk_div2`` 321.8/350.1 ps with
       46.9 ps, ``clk_div4`` 327.1/350.8 ps with 49.6 ps; crossing pairs
       within -49.9 to +60.2 ps; TT and FF within the limits. Unit gates take a stage's place, SRAMs have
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
       high on one ``clk_core`` edge before the first reset. Release 1.1: the
       divider is held at 0 from the fifth consecutive low sample, so a
       power-up reset of 8 cycles defines it; shorter resets keep release
       1.0's edges.
     - release 1.0: ``make reset_x_final`` (high first) and ``make
       reset_x_final_power_up`` (low from time 0) on the final netlist, at
       release 1.0.1's commit; release 1.1: ``make reset_x_final`` (low from
       time 0 for 8 cycles)
     - closed in release 1.1: the final netlist of run ``release-1.1``
       passes ``make reset_x_final`` with ``rst_n`` low from time 0 for 8
       cycles, in func and shift (452 s,
       ``runs/reports/release11_reset_x_final.txt``); the synthesized
       netlist passed with 8 and 4 cycles and failed with 3. Release 1.0's
       final netlist still fails from a power-up reset and passes with one
       high sample first, as its specification asked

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

Findings of the area plan review (release 1.1)
----------------------------------------------

The area plan (ANTHEM-MLSE microarchitecture, Area plan for release 1.1)
was reviewed before its RTL, from the requirements, the specification and
the plan only, by working cases through it with small calculations of the
reviewer's own. Rows H1 and C1 (hold and clock buffers, flow only) were not
in the review. Where a finding depends on how the RTL is built, it was a
hazard with a worked case; the RTL work answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
     - State
   * - AR-1
     - K1 stops the divided clocks while ``rst_n`` is low. A ``clk_div2``
       register that reaches an east port and is cleared only by its own
       reset would clear at c + L + 3 (c + 103 for a reset of 100 cycles),
       not c + 4.
     - high if it applies
     - Every east port register and what zeroes it take the core reset;
       else keep the divided clocks running.
     - bench resets of 1, 2, 3 and 100 cycles at each divider phase; the
       four-state run with a 100-cycle reset
     - closed: the five east port registers of ``u_out`` take the core
       reset from edge c+1 with no divided edge on the path; an RTL probe
       of an 8-cycle reset mid-output reads 0 from c+2; the four-state runs
       of the synthesized 1.1 netlist pass with resets of 4, 5, 6 and 8
       cycles
   * - AR-2
     - Yosys ``clockgate`` ties an inferred gate's test pin low, so
       ``scan_en`` would not open L3's and V1's gates in shift mode.
     - high if it applied
     - Already in the flow: ``flow/scan_swap.tcl`` moves the SE pin of every
       inferred gate to ``scan_en`` at the floorplan (173 gates in release
       1.0).
     - the scan flush on the final netlist (``make scan_flush_final``)
     - closed for release 1.0; to be shown again on 1.1
   * - AR-3
     - L3 and L4 put the bank's load on the quarter-rate clock without a
       cycle budget: a one-core-cycle event must give exactly one load
       (``sat_16(bank - U)`` is not idempotent), and block k+4's taps must be
       in the bank before the FFE takes them when its ``w_sob`` follows block
       k+3's last sample at once.
     - medium
     - The bank's clock, each load's cycle at each phase, the event-to-load
       rule and the margin to the tap take stated in the RTL work; no
       multicycle path.
     - assertion: the bank changes at most once per event; back-to-back
       blocks at each phase against the model
     - closed: the bank loaded on ``clk_div4`` in release 1.0 too;
       ``u_frm`` holds each request until the closing ``clk_div4`` edge, so
       one edge sees each event; the update reaches ``tap_next`` 5 to 8 core
       cycles and written taps 8 to 11 cycles before the FFE takes block
       k+4's taps; assertions ``done_seen_once``, ``update_pending_once``,
       ``bank_once_per_completion`` (each seen firing on a broken copy), on
       in every run. Block k+4 directly after block k+3 with block k's
       update applied passes against the model at divider phase 2
       (``test=config_inflight`` at ``w_sob`` 2375, ``test=reset`` at 8451,
       ``test=workload``), 1 (``test=reset`` at 9478 and 9990), 0
       (``test=lms_converge``, ``test=whitening``, ``test=saturation``) and 3
       (``test=saturation``), phases by the specification's rule
       (verification plan, Back to back with an update). Left out, the
       update changes 29, 14 and 3 compared cycles of the first three. The
       earlier note that no run had phase 2 does not hold under that rule;
       phase 1 was the one missing
   * - AR-4
     - The interface drops block k's update for a write taken before block
       k+3 completes; the specification's Update rule drops it for a write
       taken before its use. A write taken at an aborted ``w_sob`` after
       block k+3 completes falls between the two.
     - medium
     - One rule in the specification, the one that the model and RTL of
       release 1.0 follow.
     - a model test and a bench case of the sequence
     - closed in the specification: the model and RTL follow the
       interface's rule, and the Update rule now says so; bench
       ``test=config_inflight`` holds the sequence (its update's size not
       checked)
   * - AR-5
     - Under K1 the release is at r + 20 for every reset length, so the
       divider phase at a block depends only on (w_sob - r) mod 4; runs that
       varied the reset length to cover the phases cover one.
     - medium
     - The specification states the phase rule; bench runs place the first
       ``w_sob`` at r + 24 to r + 27.
     - runs at each of the four offsets
     - closed: with release 1.1's divider, resets of 1 to 4 cycles keep
       release 1.0's phase rule; blocks after each vector's 8-cycle opening
       reset cover all four phases (77, 14, 25 and 17 blocks in the locked
       bench). Twelve mid-traffic resets of 5, 6 and 12 or 100 cycles, each
       length at divider phases 0 to 3, in ``test=spacing``,
       ``test=config_inflight``, ``test=framing``, ``test=reset`` and
       ``test=test_mode``, each with a word in cycle r that the port ignores
       and one in r + 24 that it takes, then a block that matches the model;
       the bench sees no divided edge from c + 6 to r + 1 (1, 2, 8 and 96
       edges for 5, 6, 12 and 100 cycles), ``clk_div2`` and ``clk_div4`` on
       the phase of r, and the first history write slot on r + 24, 4 cycles
       after the release on r + 20 (verification plan, Mid-traffic resets);
       all pass on the locked RTL. Not run on a netlist
   * - AR-6
     - L5 keeps four error-ring entries; "at most three live" depends on
       pipeline offsets that the plan does not give, and with equal depths
       four are live at three of the four phases.
     - low
     - Offsets and the phase relation stated; an occupancy assertion.
     - assertion in the bench runs at every phase
     - closed: write and read sit in the same aligned stage (offsets equal,
       so the phase does not matter); an entry lives 11 core cycles; at most
       3 live in every run; assertions ``ring_no_overwrite`` and
       ``ring_no_underrun``
   * - AR-7
     - V2: the specification still says 18 bits and gives no bound. The
       reviewer's bound is 55,770 between candidates and 48,960 after a
       step (y in [-256, 255]); both are below 2^16, and a 17- against
       18-bit run of 4,000 sub-blocks gave equal metrics order (negative
       control fails at 14 bits).
     - low
     - The bound and its derivation in the specification
       (Add-compare-select); V3's load count is 16 x 17 = 272.
     - the bound; a model test at 17 against 18 bits
     - closed in the specification (Add-compare-select); a decoder
       comparison of 4,000 sub-blocks against release 1.0 gives 0
       mismatches (14 bits fails); no model test added
   * - AR-8
     - K1 makes the Reset section false: the divided clocks no longer run
       during reset; the release is at r + 20; the power-up rule is no
       longer needed.
     - low
     - Reset and Power-up rewritten with the K1 figures.
     - the four-state run with ``rst_n`` low from time 0 passes on the
       netlist
     - closed: Reset and Power-up rewritten for release 1.1's divider
   * - AR-9
     - The plan's cell table did not add up: unit rows summed to 116,591,
       93,345 and 88,697 against totals of 116,623, 93,378 and 88,684.
     - low
     - The table gives the units from ``scripts/count_by_unit.py`` with all
       units listed.
     - the recount
     - closed: table corrected
   * - AR-10
     - Two options that the plan left out for cost are excluded by the
       requirements: one decoder at ``clk_core`` (two 16-state decoders, one
       step per half-rate cycle) and time-shared gradient units at the core
       clock (adaptation at quarter rate).
     - low
     - The plan names the requirement; the size gap stays open with its
       figure.
     - none
     - closed: plan corrected

The reviewer found nothing in these cases: the exactness of every compare at
17 bits (pair compares, the final compare, the traceback's best-state scan
and the start with all metrics 0); wrap-around over 256 steps; the gradient
range at 23 taps (21 bits) and the exactness of L1's and L2's arithmetic over
all inputs; at least 397 cycles between the update and block k+3's
completion; V1's write windows against the reads; K1's release at r + 20 with
9 ``clk_div2`` and 4 ``clk_div4`` reset edges before it, for resets of 1 to
100 cycles at every phase.

ECO 1
-----

The plan of ECO 1 (microarchitecture, ECO 1 (release 1.2)) was reviewed from
the requirements, the specification with the ECO's patch and the plan only.
Cycle numbers count from block k's ``w_sob``. The state column says
"fixed in the plan" where the plan or the specification patch now carries
the fix, and "open" where the fix is for the model and bench patches, the
bench or the ECO's stage, which no run has shown yet.

.. list-table::
   :header-rows: 1
   :widths: 6 12 22 7 23 18 12

   * - Id
     - Case
     - Fault
     - Severity
     - Fix
     - Shown by
     - State
   * - ECO-1
     - E1 and E2 at the ports: failing blocks, runs, saturation, resets
     - The plan named no model or bench patch and no case. An unpatched model
       fails every run with a failing block; ``equiv`` shows only that the
       layout matches the patched RTL.
     - high
     - The plan names ``eco/02-model.patch`` and ``eco/03-tests.patch`` and
       eight bench cases (``fail_update``, ``fail_cfg``, ``frozen_fail``,
       ``fail_run_saturation``, ``reset_mid_record``, ``reset_between_blocks``,
       ``first_block``, ``abort_in_run``); the mutants of the new logic are to
       be killed by the first and the fourth.
     - ``make eco_function`` (bench, mutants, coverage on the patched copy);
       ``make eco_frozen_rtl``; the bench on the ECO netlist
     - closed: the ``fail_flag`` run carries E1 (block 12 fails, its update
       dropped), E2 (34 failing blocks, 31 held) and a reset inside a run;
       ``fail_cfg`` (write at block k+1, k+2, k+3 or k+4; block k at divider
       phases 0 to 3) and ``frozen_fail`` are bench cases in run
       ``config_inflight``, and ``abort_in_run`` (gap, early ``w_sob``;
       records carry 4 and 3) in run ``framing``, with twelve runs as
       before. ``make eco_function``: bench 12 of 12, coverage 98.8% of
       lines and 98.4% of branches, mutants 27 of 30 and 17 of 20.
       ``make eco_frozen_rtl`` passes: on the release 1.1 RTL
       ``config_inflight`` fails on its 8, 6 and 14 differing cycles (E1,
       E2, both) and ``framing`` on 16, 7 and 23. Sign-off's ``gatesim``
       runs the bench with these vectors on the ECO netlist in the release
       1.3 run
   * - ECO-2
     - The clock leaf of the new flops
     - No arrival, skew or hold figure for ``clock_clk_core_gate1_leaf_2`` (19
       to 24 sinks) or for the crossing pairs that end on it; the 350 ps limit
       not named; no fallback.
     - high
     - The plan estimates 2 ps later at the 19 sinks and 5 ps at the new ones
       at SS, sets goals (latest ``clk_core`` sink at most 350 ps, skew at most
       80 ps, hold slack at least 0 ps at SS and FF), routes the spur with the
       clock rule and names leaf 0 of the same gate as the fallback. The stage
       reports before and after.
     - ``make eco_clock_report`` at SS, TT and FF with leaf 2 and its crossing
       pairs; sign-off hold at SS and FF in func mode (run ``eco1``)
     - closed by run ``eco1``: leaf 2's arrival spread 3.1 ps at SS (1.6
       before); ``clk_core`` skew 43.2 ps at SS as before; sign-off hold
       +5.0 ps at FF; no fallback needed
   * - ECO-3
     - The span of that leaf
     - The plan checked the count (24 of 24) but not the 20 um bound, and did
       not say how the bound reads.
     - low
     - The plan and the specification patch read "within 20 um" as the half
       perimeter of the sinks' bounding box, as ``flow/clock_trees.tcl`` builds
       it. The place step keeps leaf 2's 24 sinks within it.
     - span of leaf 2's sinks before and after (run ``eco1``)
     - closed by run ``release-1.4`` (release 1.3): the place step aims the
       new flops at the centre of their leaf's box, and leaf 2's 24 sinks
       lie in 11.23 x 6.21 um (half perimeter 17.44 um, within 20 um;
       10.37 x 6.21 um with 19 sinks before), arrivals 295.5 to 297.2 ps at
       SS (``make eco_leaf_report``). Release 1.2's run ``eco1`` had 15.2 x
       11.1 um (26.3 um)
   * - ECO-4
     - The new flops' scan predecessor
     - Predecessors chosen by distance, not by clock leaf: shift-mode hold on 7
       changed ``SI`` pins open, and a scan repair budget of 4 short.
     - high
     - One run of five after a scan flop that is a sink of leaf 2: six ``SI``
       pins change, all launching on leaf 2; scan repair budget 0.
     - shift-mode hold slack at FF of the six changed ``SI`` pins (run
       ``eco1``); sign-off hold in shift mode
     - closed by run ``eco1``: one run of five on leaf 2 in chain 0; changed
       ``SI`` pins launch and capture on leaf 2; no scan repair buffer
   * - ECO-5
     - Chain lengths and polarity after the ECO
     - Which chain turns odd, the lengths and the polarity were not given; the
       integration notes and the specification's scan paragraph kept older
       figures.
     - medium
     - The plan gives 1,171 flops (inverted) and 1,166 (as shifted); the stage
       writes each chain's length, ends, inverting cells and polarity into
       ``scan_chains.json``. The specification patch gives 982 to 1,722 flops
       for releases 1.1 and 1.2; the integration notes give the two lengths and
       refer to run ``eco1`` for the chain that holds the five.
     - ``make eco_scan_flush`` through all 8 chains on the ECO netlist and on
       the routed ECO database's netlist
     - closed by run ``eco1``: chain 0 holds 1,171 flops (inverted),
       ``scan_chains.json`` written by the scan step; ``make eco_scan_flush``
       passes through all eight chains
   * - ECO-6
     - The ``scan_en`` branch of the new flops
     - The branch of ``scan_en`` that gains 5 ``SE`` pins, its load and its
       slew were not named; the slew buffer was tied to no figure.
     - medium
     - The stage names the branch net and reports its load and worst slew at SS
       before and after; the budget holds one slew buffer for it.
     - sign-off slew, capacitance and fanout checks in shift mode (run
       ``eco1``)
     - closed by run ``eco1``'s sign-off: slew, capacitance and fanout pass
       in both modes; no slew buffer. The branch's own load figure is not
       reported
   * - ECO-7
     - Reuse of layout nets
     - Reuse on equal random signatures is no proof; two false matches were
       found by reading, and others would show only in ``equiv`` after routing.
     - medium
     - ``eco/netlist_diff.py`` reuses a net only on a SAT proof (51 nets
       reused, 2 candidates refuted, in its report). The stage's edit step
       checks the edited netlist against the patched synthesis before placement
       and stops on any unproven point.
     - the difference report (``make eco_synth``); the pre-placement check;
       sign-off ``equiv``
     - closed: 50 nets reused on SAT proofs, 4 candidates refuted; the
       check after the scan step proves the next state of 68 registers
       against the patched synthesis; sign-off ``equiv`` passes (run
       ``eco1``)
   * - ECO-8
     - The copied fail cone
     - Seven gates copy ``u_stats``' fail cone, with no reason given to keep
       them; they load the counter nets.
     - medium
     - Tap the ``D`` net of ``u_stats/st_fail``, equal to ``fail_next``
       whenever ``quad_ends`` and ``rst_n`` are 1, the only case in which the
       clear reads it; drop the seven copies (72 to 65 cells); the next-state
       check proves ``live[3:0]``. The clock report adds the ``clk_div4`` pairs
       into ``live``.
     - sign-off ``equiv``; ``make eco_clock_report`` with the ``clk_div4``
       pairs that end on ``live[3:0]``
     - closed otherwise: no layout net carries ``fail_next`` or its inverse
       (``st_fail``'s ``D`` merges the enable and the reset), so the seven
       gates are copied, the plan's case without the tap; ``cells_added`` 70
   * - ECO-9
     - Hold buffer chains on the rewired ``D`` nets
     - Dead chains removed and new buffers bought for the same checks; the
       ``placement`` exceptions left to the edit log.
     - medium
     - The chains stay in use: each new cone drives its chain's input. No hold
       buffer is removed, ``cells_removed`` is 17, and the ``placement``
       exceptions are the 17 gates, closed before the run.
     - sign-off ``[frozen]`` placement with the closed list; hold at SS and FF
       on ``live[3:0]``, ``record[5]`` and ``record[6]`` ``D``
     - closed: the old ``D`` nets carry no hold chain; 17 removed, 0 hold
       buffers (run ``eco1``)
   * - ECO-10
     - Fill
     - A refill of the whole die replaces every fill cell; the keep list and
       the counts said nothing of fill.
     - medium
     - The place step removes only the fill under new cells and refills those
       gaps, logging each fill cell by name and the fill count before and
       after. If sign-off counts fill, the removed fill cells join the
       ``placement`` exceptions by the logged names.
     - sign-off ``[frozen]`` placement; the fill count in run ``eco1``'s record
     - closed by run ``eco1``: 90 fill cells under new cells removed and
       33 added; sign-off counts no fill; ``[frozen]`` placement passes with
       the 17 gates listed
   * - ECO-11
     - Goals
     - The neighbour allowance (23 nets) was a remainder; the plan would raise
       a goal after the run; the configured limits exceeded the goals without a
       reason; the removed gates have 49 input pins, not 51, so the estimate
       was 225 nets, not 227.
     - medium
     - Goals derived again: ``cells_added`` 78 (85 without the tap),
       ``cells_removed`` 17, ``cells_moved`` 0, ``cells_resized`` 0;
       ``nets_rerouted`` stands at 250 with its margin stated (44 nets over 206
       edited nets, 25 over 225 without the tap), since no run records a ratio
       of neighbours; 49 input pins. A miss goes to ``signoff/pending``; no
       goal is raised.
     - the ECO's sign-off configuration's goals, judged by ``signoff`` on the
       ECO database
     - closed: configured ``cells_added`` 85 (the case without the tap),
       ``cells_removed`` 17, ``cells_moved`` 0, ``cells_resized`` 0,
       ``nets_rerouted`` 250; run ``eco1``: 70, 17, 0, 0 and 164
   * - ECO-12
     - The record's power-up state
     - The four-state argument covered ``record[0]`` and ``record[1]`` only,
       and the named run checks control outputs, while ``fail_run`` leaves on
       ``e_dec``.
     - medium
     - The plan gives the ``st_fail`` term of all five bits: the patched RTL's
       ``fail_run_next`` is 0 whenever ``st_fail`` is 0, and each ``D`` gate of
       the patched synthesis ANDs its load term with ``st_fail``. The reset run
       also checks ``e_dec`` in words 29 to 31 of the first two records.
     - ``make eco_reset_x`` on the ECO netlist, ``rst_n`` low from time 0 for 8
       and for 4 cycles
     - closed: ``make eco_reset_x`` judges ``e_dec`` in words 29 to 31 of
       the func run's first two records (blocks 0 and 2, each the first after
       a reset: known, and 0 with bit 5 at 0). On release 1.2's ECO netlist
       it passes with ``rst_n`` low from time 0 for 8 cycles (func and shift)
       and for 4 cycles (func); the east signatures equal the patched RTL's.
       The check fails on a netlist with ``record[0]``'s ``D`` tied to 1, and
       on the RTL without the ``st_fail`` term
       (``tests/cases/reset_x``)
   * - ECO-13
     - The clear edge and the E1 margin
     - Clear edge 1608 to 1611 derived against 1606 to 1611 measured; margins
       of 393, 397 and 440 cycles side by side.
     - low
     - The plan gives the derived range and 440 cycles once and rests every
       margin on cycle 1611; it notes the measured early end as not explained,
       and calls the RTL comment's 393 a lower bound from the Schedule. The RTL
       patch is unchanged.
     - the bench's measured-margins record with the ``live`` clear edge at each
       divider phase
     - closed: ``make eco_margins`` (in CI) runs the copy's bench with the
       live probe; its measured-margins record gives the ``live`` clear on
       the edge ending cycle 1611, 1610, 1609 and 1608 after ``w_sob`` at
       divider phases 0, 1, 2 and 3 (13 falls over four runs). The derived
       1608 to 1611 holds. A clear after 1611, or a bit not cleared on its
       edge, fails the run (``tests/cases/eco1``)
   * - ECO-14
     - Start cells during repair
     - ``LOCKED`` stops moves, not a master swap by repair.
     - low
     - ``dont_touch`` on every start instance during repair; buffers only on
       new and edited nets; any master change logged; a ``cells_resized`` goal
       of 0.
     - sign-off ``[frozen]`` placement; the start cells' masters before and
       after in run ``eco1``'s record
     - closed by run ``eco1``: ``cells_moved`` 0 and ``cells_resized`` 0;
       every step checks that no start cell moved or changed master
   * - ECO-15
     - Wording
     - "and when" where the formula says "or"; "dropped, as for a frozen block"
       where the update is computed; "no hold path"; Yosys types under a
       layout-names header.
     - low
     - Specification: "0 when block k-1's ``fail`` is 0 or bit 5 is 0" and
       "computed and never applied", with the interface and the integration
       notes to match; the plan: "no enable feedback", and a register table
       with the layout master and the synthesis cell.
     - none: the patch and the plan as written
     - fixed in the plan and the specification patch

The review found no fault in these cases: a failing block with a
configuration change taken at block k+1, k+2, k+3 or k+4 (both rules clear
the same bit, and the clear leads the apply by at least 440 cycles); a
frozen block that also fails (it counts in ``fail_run``); the saturation
logic (32 rotations restore bits 4:0 before the next load); a reset in a
record and between blocks, and the first block after a reset; the E2 load
order (block k-1 publishes 51 cycles before block k's load); the record's
output words; the clock of the new flops below ``u_out/_4513_``; the counts
(11,196 registers, 72 cells added and 17 removed, 11,392 ``SE`` pins,
2,337 ``clk_core`` chain flops); the setup classes (no multicycle path);
and the six keep keys.

Spare cells (release 1.3)
-------------------------

The spare-cell plan (microarchitecture, Spare cells (release 1.3)) was
reviewed from the requirements, the specification and the plan only, with
the plan's section on ECO 1 and run ``eco1``'s record for ECO 1's cells.
The review also read the flow step and the CI check that carry the plan
(``flow/spares.tcl``, the spare lines of ``scripts/check_floorplan.py``),
the clock tree and scan stitch scripts, the functional constraints'
uncertainty and derate, and the RTL's reset ports. No flow ran. The review
ran read-only queries on the frozen base in the build cache: the spare step
in memory on the clock tree database (``4_1_pre_repair_hold_setup.odb``,
since the cache holds no ``3_3_place_gp.odb``; it gives the plan's 23, 57
and 24 flops and 1,976 cells), the final database's timing at SS with its
extracted parasitics, and the kit's Liberty tables. Delay figures from the
Liberty are at 20 ps input slew without the 5% derate, and are estimates.
The state column says "fixed in the plan" where the plan now carries the
fix, and "open" where a script, another document or a run must follow.

.. list-table::
   :header-rows: 1
   :widths: 6 12 22 7 23 18 12

   * - Id
     - Case
     - Fault
     - Severity
     - Fix
     - Shown by
     - State
   * - SP-1
     - An island beside an SRAM pin row
     - The 3 um margin is tested at the island's point, but the rows grow
       4.92 um east and 1.08 um north of it. On the base, islands ``i22``
       (71.25, 93.83 um) and ``i30`` (177.31, 17.41 um) put eight cells each
       1.5 to 1.6 um into the pin channels of ``u_hist_z0`` and
       ``u_surv_b0``, and one cell each into the halo, which has no rows.
       They take channel rows kept for the SRAMs' hold buffers (about five a
       pin). Their M1 pins do not block the SRAMs' M4 pins. The script's
       core margin is 2 um in y, against the plan's 3 um.
     - medium
     - The margins apply to the island's box: a point is refused less than
       7.92 um west or 4.08 um south of a keep-out, and as far from the
       core's east and north edges.
     - the CI floorplan check's line "no spare inside an SRAM halo or pin
       channel" on the placed database; the ``spares:`` log lines
     - closed: ``flow/spares.tcl`` now centres the rows on the point and
       tests a 5 x 3 um footprint 1 um clear of each keep-out (the plan's
       Placement); the first placement of run ``spares-1`` failed the CI
       check's keep-out line (20 cells), the second passes it (0)
   * - SP-2
     - ECO 1's cone on the spares: mix and reach
     - The five new flops are enable flops below ``u_out/_4513_``; a spare
       flop hangs on the root net and captures on every edge. Each needs a
       hold term (AOI21, NOR2, INV where ``QN`` needs it): 15 more gates,
       151 in all. Five islands hold INV 40 and NOR2 40 against 46 and 44;
       INV is short by one even at the plan's 41. The 17 decompositions and
       the column sums (INV 41, NAND2 24, NOR2 39, AOI21 15, OAI21 8, BUF 8,
       XOR 1; 136) are right.
     - medium
     - The plan adds the hold terms, or a ``CLK`` moved to a leaf of the
       record's gate under ECO-2 and ECO-3, and gives six islands. The reach
       holds them: ten islands within 40 um of ``u_out/record`` with INV 80,
       NOR2 80, NAND2 60, AOI21 40 and 7 ``spare_dffcore``.
     - the CI floorplan check's ECO 1 line
     - closed: the CI check's need table reads the 151 gates (INV 46, NOR2
       44, AOI21 20); run ``spares-1``'s placed database holds INV 99, NOR2
       103, NAND2 80, AOI21 53, OAI21 36, BUF 39, XOR 26 and 19
       ``spare_dffcore`` within 40 um of ECO 1's loads
   * - SP-3
     - ECO 1's timing on the spares, and the cost of the reach
     - A 40 um hop "adds about 40 ps" leaves out 5 ps of wire RC and 15 ps
       in the next gate, whose input slew rises to 111 ps: about 65 ps at
       SS. A ``spare_buf4`` "about 10 ps" leaves out its own 28 ps: about
       50 ps. The ``spare_buf12`` slew of 35 ps is at its pin; the far end
       of 115 um sees about 75 ps.
     - low
     - The plan gives 65 ps a hop, 50 ps with a buffer, and both slews. ECO
       1 fits: on the base at SS the ``record`` ``D`` pins have +333.7 ps
       and ``live`` +501.2 ps of setup slack, against about 80 ps more gate
       levels and one hop of 65 ps.
     - sign-off's setup check on a metal-only ECO's database (none run)
     - fixed in the plan
   * - SP-4
     - A fix in ``u_lms`` on ``clk_div4`` that crosses to ``clk_core``; the
       join from ``u_frm`` to ``u_lms``
     - A used spare flop forms new crossing pairs, which the plan does not
       bound. In run ``release-1.1``'s clock report at SS ``clk_core`` sinks
       arrive at 259.6 to 302.8 ps and ``clk_div4`` sinks at 301.2 to
       350.8 ps, so a new pair can reach 91.2 ps against the 80 ps limit;
       the existing pairs lie between -49.9 and +60.2 ps.
     - medium
     - The ECO picks a spare flop whose arrival keeps each new pair within
       80 ps. The release 1.3 run lists each spare flop's arrival at SS and
       FF.
     - the project's clock report (crossing pairs) on the ECO's database;
       the release 1.3 run record
     - fixed in the plan; open in part: run ``release-1.4``'s spare report
       lists the 111 spare flops' arrivals at TT only (``clk_core`` 225.6 to
       258.0 ps, ``clk_div2`` 246.3 to 294.3, ``clk_div4`` 235.6 to 246.9),
       not at SS and FF; ECO 2 picked its flops by distance, and the clock
       report on its database keeps every crossing pair within the limit
       (``runs/eco2.rst``). ``make spare_report`` now runs one session at
       each of SS, TT and FF and joins the flops' arrivals
       (``build/clocks/spare_arrivals.txt``). Closed by run
       ``release-1.4.1``: the report gives the 111 spare flops' arrivals at
       SS, TT and FF (``clk_core`` SS 284.8 to 320.3, FF 195.0 to 226.0 ps;
       ``clk_div2`` SS 311.8 to 365.3, FF 210.9 to 258.0 ps; ``clk_div4``
       SS 296.3 to 308.3, FF 203.8 to 215.4 ps;
       ``runs/release-1.4.1/spare_arrivals.txt``)
   * - SP-5
     - A used spare flop's hold at FF, in func and shift mode
     - "A spare INV pair or BUFx4f" (about 18 or 16 ps at FF) is the only
       budget, and shift mode is not named. At FF ``clk_div4``'s latest sink
       comes 82.1 ps after ``clk_core``'s earliest (run ``release-1.1``), so
       a short path needs up to about 67 ps of added delay; one island's 8
       ``INVx1`` and 2 ``BUFx4f`` give about 100 ps. With ``D`` tied, the
       ``SI`` path is repaired by the flow's scan hold repair; that holds.
     - medium
     - The plan gives the figures, checks hold in both modes, reads both
       ends' arrival before it picks a flop, and takes delay cells from a
       second island where one is short.
     - sign-off's hold at FF in func and shift mode on the ECO's database
     - fixed in the plan
   * - SP-6
     - A spare flop of the right clock within reach
     - The majority rule leaves 62 of 2,332 ``clk_core`` registers and 28
       of ``u_hist``'s 138 ``clk_div2`` registers without a spare flop of
       their clock within 40 um; the east port registers of ``u_out`` are
       128 to 131 um from the nearest ``spare_dffcore``. Every ``clk_div4``
       register of ``u_lms`` has two or more within 40 um (nearest at most
       33.8 um), so the ``u_lms`` case holds.
     - medium
     - The step adds a flop of a register's clock to the island nearest
       each register that lacks one, while that island lies within 40 um.
     - the ``spares:`` log lines; the CI floorplan check's line "every
       register has a spare flop of its clock within 40 um"
     - closed: ``flow/spares.tcl`` adds the flops (9 on run ``spares-1``'s
       global placement) and the check passes with 0 registers uncovered
   * - SP-7
     - Reset of a used spare flop
     - The plan resets it from "a low-active ``rst_n`` branch". The port
       ``rst_n`` reaches only ``u_clk``'s source registers. A flop reset by
       it leaves reset on edge r+1 while its domain stays in reset until the
       release edge.
     - medium
     - The reset is the flop's own domain's: ``rst_core_n``,
       ``rst_div2_n`` or ``rst_div4_n`` from ``u_clk``.
     - the bench's reset cases and the four-state reset run on the ECO's
       netlist
     - fixed in the plan
   * - SP-8
     - A new signal from a ``clk_core`` register of ``u_frm`` in the west to
       ``u_lms`` logic on ``clk_div4``
     - The plan does not count the load on the source. From
       ``u_frm/cfg_tap[11]`` (15.9, 85.5 um) to the logic at ``u_lms/live``
       (78.7, 34.4 um) is 114 um; the first island on the way (``i07``) is
       38 um off, so the register's ``QN`` takes 6.6 fF of wire and a
       ``BUFx12f`` pin (2.2 fF), about 60 ps more at SS on every path that
       already leaves it. The new path holds by estimate: about 230 ps
       against one core period less 80 ps of uncertainty at SS, and about
       130 ps of data delay against the 82.1 ps worst launch-to-capture at
       FF.
     - medium
     - The plan gives the load cost; the ECO times the source's existing
       paths, or takes the signal from an existing buffer nearer an island.
     - sign-off's setup check on the ECO's database
     - fixed in the plan
   * - SP-9
     - Power of the added sinks
     - The plan counts the clock pins' C V^2 f (15 uW; correct) and leaves
       out the flops' internal clock energy, 0.25 to 0.52 fJ a transition in
       the Liberty, 30 to 60 uW. IR drop holds: run ``eco1`` reads 0.54% and
       0.49% against 2%.
     - low
     - The plan gives about 0.1 mW in all, under 0.3% of 42.07 mW.
     - sign-off's power and IR checks on the release 1.3 database
     - fixed in the plan
   * - SP-10
     - The requirements
     - The requirements ask that every cell serve the function. Spare cells
       serve none until used, and add 1,976 cells to a count already listed
       in ``signoff/pending`` (78,600 against about 50,000). The plan did not
       say so.
     - medium
     - The plan states the conflict and the cost; whether spare cells are
       accepted is not decided here.
     - the cell count of the release 1.3 run in ``signoff/pending``
     - fixed in the specification (Spare cells) at ``991153b``: why the
       spares stay (a change in metal alone keeps the base layers of the
       block's 64 placements; ECO 2 is one) and their cost in run
       ``release-1.4``: 2,004 cells on the spares line (1,983 spare cells,
       21 hold buffers) of 80,779, 206.3 um2 by the masters' LEF sizes
       (0.79% of the core), 0.2 uW of leakage and 71.9 uW on the spare
       flops' clock pins at TT under the default activity. Open: the
       requirements' ask that every cell serve the function is not met,
       and whether spare cells are accepted is not decided (``cell_count``
       in ``signoff/pending``)
   * - SP-11
     - A metal-only ECO on the spares
     - odb refuses to connect a pin of a ``dont_touch`` instance, and the
       plan did not say how the ECO edits a spare, nor what shows that no
       base layer changed.
     - medium
     - The ECO clears ``dont_touch`` on the spares and tie nets it uses and
       sets it again; its sign-off configuration sets ``cells_added``,
       ``cells_removed``, ``cells_moved`` and ``cells_resized`` to 0 and runs
       no repair that inserts cells.
     - sign-off's ``[frozen]`` goals on a metal-only ECO's database (none
       run)
     - fixed in the plan
   * - SP-12
     - Scan after a metal-only change
     - "As testable as the design's own" rests on no run: the project's scan
       test is a shift simulation. The chains grow to 1,177 and 1,178
       (``clk_core``), 1,736 or 1,737 (``clk_div2``) and 994 (``clk_div4``)
       flops, which the specification's Scan shift and the integration
       notes do not carry.
     - low
     - The plan says what the shift run shows and gives the new lengths.
     - ``make scan_flush`` and ``scan_chains.json`` of the release 1.3 run
     - fixed in the plan; the integration notes (Scan test) give run
       ``release-1.4``'s lengths (1,188, 1,188, 1,735 four times, 990 and
       989; ECO 1's chain 0 1,193), and the scan flush passes through every
       chain on the frozen, ECO 1 and ECO 2 netlists; closed at
       ``991153b``: the specification's Scan shift gives run
       ``release-1.4``'s lengths in the frozen text (1,188, 1,188, 1,735
       four times, 990, 989) and in ECO 1's and ECO 2's documentation
       patches (chain 0 1,193, ECO 2 keeping ECO 1's chains); ``make
       eco_copy`` and ``eco2_copy`` apply every patch with no offset
   * - SP-13
     - The count table
     - 74,000 cells over 48 islands is 1,541.7, not 1,545; the flow step's
       comment says "about 1,700". On the base the groups hold 1,579 or
       1,580 cells, clock buffers included.
     - low
     - The plan gives about 1,540 and the base's figure.
     - the ``spares:`` log lines of the release 1.3 run
     - closed: the comment reads about 1,540; run ``spares-1``'s groups
       hold 1,544 or 1,545 placed cells

   * - SP-14
     - The trees with the spare flops (found by run ``spares-1``'s first
       placement, not by the review)
     - The first rule gave each island the clock of most of its registers,
       gated or not, and put the flops in the island's rows. Most registers
       of ``u_vit_a``, ``u_vit_b`` and ``u_lms`` sit behind unit clock
       gates, while a spare flop hangs on the root net; those flops formed
       leaves of their own. The tree step built 170 ``clk_div2`` leaves
       (132 in release 1.2) and 45 ``clk_div4`` leaves (34), delayed 85
       ``clk_div4`` leaves with balance buffers (18), and ``clk_div4``'s
       latest leaf came at 393.8 ps (375.0 ps), SS on the placement
       estimate.
     - medium
     - Flops take the clock of most root-clocked registers of their group,
       and each stands one row above the nearest root-clocked register of
       its clock within 12 um, so that it joins that register's leaf (94 of
       111 on run ``spares-1``).
     - the tree step's log (``4_1_cts.log``, ``clock_trees:`` lines) and the
       clock report of the release 1.3 run
     - fixed in the flow; the release 1.3 run record gives the leaf counts

The review found no fault in these parts: the logic of all 17
decompositions; the island's area (3.24 um2 of gates, 0.22 um2 of ties,
0.36 um2 a flop), 204 um2 in all and the utilization rows (0.79% of the
core, 54.3% at placement, 56.4% final); the tie fanout (66 or 67 pins an
island on five ties of at most 16); the names against the check's pattern;
``dont_touch`` on spare gates only, so that the tree builder reconnects the
free spare flops, which it takes as root-net registers under the 24-sink
and 20 um leaf bound; the scan stitch, which takes every ``SDFH`` flop by
its tree; and the reach for ECO 1 and for a ``u_lms`` fix on
``clk_div4``. Insertion and skew of the trees with the added sinks are not
shown by this review; the release 1.3 run's clock report gives them.

ECO 2 (release 1.4)
-------------------

The ECO 2 plan (microarchitecture, ECO 2 (release 1.4), with its subsection
Spare mapping) was reviewed from the requirements, the specification and the
interface specification with ECO 2's patch, the plan's section Spare cells
(release 1.3) for the spare cells, and the two reports of run
``eco2-trial`` that the plan cites: the spare assignment (``spares.txt``)
and the netlist difference (``diff.txt``). No RTL, script or patch was read,
and no flow, bench or test ran. Delay figures are the plan's own (run
``release-1.1``'s clock reports, Liberty at 20 ps input slew without the
derate) and are estimates. Cycle numbers count from block k's ``w_sob``.
The state column says "closed" where the plan already holds the fix, and
"open" where the plan, a patch, a script, the sign-off configuration or a
run must follow.

The eight cases below were worked through the plan. The last column names
the findings that each verdict rests on.

.. list-table::
   :header-rows: 1
   :widths: 18 11 56 15

   * - Case
     - Verdict
     - Text that decides it
     - Findings
   * - 1. ``fail_hold`` written in the same packet as taps
     - holds
     - The address wraps at 64, so one packet from address 46 writes
       register 46, passes 47 to 63 (not in the table, ignored) and writes
       taps 0 to 22, 41 value pairs in all. Every write belongs to the next
       block, and at its ``w_sob`` the taps are replaced and the block takes
       its copy of ``fail_hold`` (specification, Configuration packets).
       ``cfg_fail_hold`` loads on the enable that loads ``cfg_freeze`` and
       sets ``cfg_change`` as before (plan, How the RTL makes the change).
       The spare cone keeps that decode (``u_frm/_0635_`` and ``_0698_`` in
       the difference report). The change drops the updates of the blocks
       that started before that ``w_sob``.
     - none
   * - 2. ``fail_hold`` changed while blocks k to k+3 are in flight
     - holds
     - A write taken after block k's ``w_sob`` and before block k+3
       completes does not change block k's copy, and as a configuration
       change it drops block k's update (specification, Adaptation, Update
       rule). The copy of number k mod 4 is written again only at block
       k+4's start (plan, Timing of E3). Block k's clear comes by the edge
       at the end of cycle 1611 and that start at cycle 2050 or later. Both
       are ``clk_div4`` edges, so they lie at least 440 cycles apart. Cases
       ``hold_change_1`` to ``hold_change_3`` carry it.
     - E2R-6: the copy itself reaches no east output
   * - 3. ``freeze`` and ``fail_hold`` both 1
     - holds with a condition
     - A frozen block's update is not computed, and ``live[blk_num]`` takes
       ``!cfg_freeze``, 0, at the block's start, so the new clear term acts
       on a bit that is already 0. Under both rules ``bank_j`` and ``p`` are
       those of a frozen block, and ``fail_run`` counts the block
       (specification, Update rule and East output). The text says two
       different things about the update.
     - E2R-1
   * - 4. A reset in a run of failing blocks
     - holds
     - A reset clears all configuration to its reset values, so
       ``fail_hold`` is 0, and it clears ``fail_run`` (specification, Reset
       and East output). ``rst_core_n`` clears ``cfg_fail_hold``, and the
       spare cone keeps that term (input C of ``u_frm/eco2_33_2798``). The
       copies have no reset, but each block writes its own at cycle 2 to 5
       and its clear reads it at cycle 1608 to 1611, and the reset clears
       ``live``.
     - E2R-2, E2R-9
   * - 5. The first block after a reset
     - holds with a condition
     - The west port takes words from cycle r + 24, after the release at
       r + 17 to r + 20 (specification, Reset). The first block writes its
       copy before its clear reads it. Case ``acquire_hold_1`` shows that
       the clear reads number 0's copy while numbers 1 to 3 still hold
       older values. No E3 case is named whose write of register 46 is the
       first word taken after the reset.
     - E2R-3
   * - 6. Shift mode through a used spare flop
     - holds with a condition
     - Each used flop keeps its clock net, its ``SE`` on ``scan_en`` and
       its place in its chain, and its ``QN`` stays the chain's link while
       it also drives the ECO's gates (plan, Spare mapping). In shift the
       scan mux takes ``SI`` and the ``D`` cone is not read. In capture the
       root-hung ``ENA ? D : Q`` loads what the gated register loads, since
       ``scan_en`` opens the settings gate only in shift. The claim on test
       coverage and the equivalence of the five registers rest on no run.
     - E2R-4, E2R-5, E2R-6
   * - 7. Hold at FF on the new connections without a new buffer
     - holds with a condition
     - Run ``eco2-trial``'s measure on the extracted route found no
       endpoint under 5 ps of hold at FF or SS in func or shift mode, with
       no buffer (plan, Spare mapping). Each copy's own hold term runs from
       one flop's ``QN`` to its own ``D`` through two gates and has no
       skew. The plan names one crossing of several, gives no clock
       arrival or slack, picked the spare flops by distance, and has no
       repair if the release run misses.
     - E2R-7, E2R-8, E2R-9
   * - 8. Not enough spares of a kind near the logic
     - fault
     - ``spare_assign.py`` stops before any edit and the logic is then
       restructured onto kinds that are there (plan, Spare mapping). The
       plan's account of what is left contradicts the report's spares left
       by island, gives no answer for flops, and counts tied-off gates that
       the spare scripts cannot find.
     - E2R-10, E2R-11

.. list-table::
   :header-rows: 1
   :widths: 6 12 22 7 23 18 12

   * - Id
     - Case
     - Fault
     - Severity
     - Fix
     - Shown by
     - State
   * - E2R-1
     - 3. ``freeze`` and ``fail_hold`` both 1 in one block's copy, and the
       block fails
     - The specification's Update rule says that a frozen block's update
       "is not computed", and that with ``fail`` 1 and ``fail_hold`` 1 it
       "is computed and never applied". Both sentences apply to this block.
       The outcome at the ports is the same, but the text that gives the
       function bit for bit states two things. The plan names
       ``frozen_fail`` among the cases that write ``fail_hold`` 1 with their
       first write, and does not say whether its write of ``freeze`` keeps
       bit 1 (value 3) or clears it (value 1).
     - low
     - The specification patch states that a frozen block computes no
       update whatever its copy of ``fail_hold``, and that ``fail_hold``
       acts on blocks that were not frozen. The plan gives the value that
       ``frozen_fail`` writes to register 46 with ``freeze``.
     - bench case ``frozen_fail`` with register 46 written as 3
     - closed at ``991153b``: the specification patch states that a frozen
       block computes no update whatever its copy of ``fail_hold``, which
       acts only on blocks that were not frozen (Update rule, register 46's
       row, and the interface specification); the plan gives
       ``frozen_fail``'s value 3 (2 from the next block); the case's model
       check (freeze and ``fail_hold`` 1 in block k's copy, block k fails,
       its update frozen, not dropped) fails with the write as 1; run
       ``config_inflight`` passes on ECO 2's RTL (``make eco2_function`` at
       ``991153b``: bench 16 of 16)
   * - E2R-2
     - 4. A reset in a run of failing blocks (found by the plan's planted
       faults, not by the review)
     - A ``cfg_fail_hold`` without its reset passed all twelve runs from
       zeros. A ``fail_hold`` of 1 then outlives the reset and drops the
       updates of the failing blocks of the acquisition after it.
     - medium
     - Case ``reset_clears_hold``: ``fail_hold`` 1 taken by one block and
       standing at the next reset, and no write after it. In the layout the
       spare cone of ``cfg_fail_hold`` takes ``rst_core_n``.
     - run ``lms_converge`` fails with the planted fault from zeros, and
       runs ``reset`` and ``lms_converge`` fail from all ones
     - closed: the case is in run ``lms_converge`` at ``10b7b4d``
   * - E2R-3
     - 5. The first block after a reset, and an access in the first cycle
       after it
     - The requirements ask for an access in the first cycle after each
       reset ends. The E3 cases give the divider phase of their first
       ``w_sob`` but not its cycle, and ``reset_clears_hold`` writes nothing
       after its reset. No case is named whose packet to register 46 starts
       with the word of cycle r + 24 (``PORT_READY``). Whether the reset of
       ``reset_clears_hold`` comes inside a block is not stated either.
     - low
     - The plan names the E3 case whose packet to register 46 starts in
       cycle r + 24, or the tests patch adds one to run ``reset``: that
       packet writes ``fail_hold`` 1, and the failing first block's update
       is dropped. The plan states when ``reset_clears_hold``'s reset comes.
     - run ``reset``
     - closed at ``991153b``: no run added (twelve). An acquisition with
       ``fail_hold`` 1 now sends its packet to register 46 first, so that
       its address word is the first word accepted after the reset, in
       cycle r + 24: ``acquire_hold_1`` in run ``reset`` (first ``w_sob``
       r + 33), ``hold_change_2`` and ``hold_change_3`` in run
       ``lms_converge``; the first block takes ``fail_hold`` 1, fails and
       its update is dropped. The plan names them, gives each E3 case's
       first ``w_sob`` after r, and states that ``reset_clears_hold``'s
       reset comes between blocks, 1,636 cycles after the standing block's
       ``w_sob``, after its record. Model checks of both, each failing on a
       changed generator (write second; reset inside the record). ``make
       eco2_function`` at ``991153b``: runs ``reset`` and ``lms_converge``
       pass on ECO 2's RTL; ``make eco2_on_eco1``: they fail on ECO 1's RTL
       on exactly their 336 and 808 differing cycles, and every run passes
       with vectors made without E3
   * - E2R-4
     - 6. Shift mode and test coverage through a used spare flop
     - The plan says that a capture loads the new function and that "no
       test coverage is lost". No run of the project measures capture
       coverage (Spare cells (release 1.3), Connections), so the claim rests
       on no figure. The stage's steps name no scan shift simulation on
       ECO 2's netlist, which is the run that shows shift through the five
       used flops. Their ``QN`` nets now carry the ECO's loads besides the
       next flop's ``SI``: the hold term of their own ``D`` and the cones of
       ``live``, up to 30.56 um from the centre of each flop's connections.
     - low
     - The plan says what is shown: shift through every chain on ECO 2's
       final netlist, with each chain's length as in ECO 1's chain plan. It
       says that capture coverage is not measured.
     - the scan shift simulation through every chain (``make scan_flush``)
       on ECO 2's final netlist
     - closed by run ``release-1.4``: the scan flush passes through all eight chains on ECO 2's final netlist (1,992 cycles, 0 errors), and the plan says that capture coverage is not measured
   * - E2R-5
     - 6 and 7. Sign-off's equivalence on registers whose name and clock the
       spare form changes
     - The five new registers of the RTL are ``spare_dffcore_i05_1``
       (``u_frm/cfg_fail_hold``) and ``spare_dffdiv4_i14_0``, ``_i15_1``,
       ``_i15_0`` and ``_i16_0`` (``u_lms/set_fail_hold[0]`` to ``[3]``) in
       the layout. The last four sit on the ``clk_div4`` root with their
       settings gate's enable in ``D``. The synthesized registers hang below
       ``u_lms/_5612_`` to ``_5609_`` (synthesis ``_5510_`` to ``_5507_``).
       The stage's own check pairs them through ``alias.json``. The plan
       does not say how sign-off's equivalence check pairs them, or what it
       gives.
     - medium
     - The plan states how sign-off's equivalence check pairs the five RTL
       registers with the spare flops that hold them, from the assignment's
       alias list, and gives the result. A miss stands in
       ``signoff/pending`` with its figure. A rename of the five spare
       instances would change the names of base cells, which the plan
       would then have to square with its ``[frozen]`` goals.
     - sign-off's equivalence check on ECO 2's final netlist
     - closed by run ``release-1.4``: sign-off's equiv pairs the five spare flops with the RTL's registers by itself (no alias is configured) and proves them; its only undecided points are 43 free spare flops (the ``tool:`` row)
   * - E2R-6
     - 2 and 6. The hold terms of the four root-hung copies
     - The bench cannot see a copy that loads on every ``clk_div4`` edge,
       nor a clear that reads ``cfg_fail_hold`` instead of the copy: with
       either planted fault no run fails, from zeros or from all ones (plan,
       What shows the function). A hold term wired wrong in the spare form,
       with its enable stuck at 1 or taken from another settings gate, is
       such a fault. Step 5 proves only ``u_lms/live[3:0]`` by SAT and
       compares the five used spare flops by random simulation, and the
       difference report says that equal signatures are not a proof. No
       check proves the four hold terms or the cone of
       ``cfg_fail_hold``'s ``D``.
     - medium
     - Step 5 proves each aliased register's next state by SAT: the spare
       flop's ``D`` cone against ``ENA ? D : Q`` of the synthesized
       register, with ``ENA`` the enable of its settings gate (1 for
       ``cfg_fail_hold``). A copy of the edit with one hold term's enable
       tied to 1 is seen to fail that proof once.
     - step 5 of the stage on run ``eco2-trial``'s database and on the
       release run
     - closed by run ``release-1.4``'s equiv, and step 5 proves it on later
       runs. Sign-off's equiv compares each register's next state in ECO 2's
       final netlist with ``files.synth``, ECO 2's synthesis, and proves
       clock gates as enables (``signoff help logic``, equiv). There the
       synthesized ``set_fail_hold[i]`` sits below its settings gate, so its
       next state is ``ENA ? cfg_fail_hold : Q``; the spare flop on the
       ``clk_div4`` root loads on every edge, so its next state is its
       ``D`` cone, the hold term. The two are equal only where the hold
       term is right: with its enable tied to 1 the flop loads where the
       register holds (``ENA`` 0 and ``Q`` unlike ``cfg_fail_hold``), and
       with another settings gate's enable it loads at another block
       number's start. Either is a difference of next state, and in equiv
       an undecided point fails too. ``cfg_fail_hold`` has no gate, so its
       ``D`` cone is its next state. Run ``release-1.4``'s equiv proves all
       11,201 registers of the synthesis, the five used spare flops among
       them, and leaves only the 43 free spare flops undecided: the four
       hold terms and the cone of ``cfg_fail_hold``'s ``D`` are proved on
       that database. The pending row of equiv's ``registers`` item covers
       the whole item, so a later run with a wrong hold term would still
       read OPEN. Step 5 therefore proves the five by SAT as well, in their
       effective next state (``ECO2_PROVE``), and stops the stage on a
       difference; a copy with one hold term's enable tied to 1, and one
       whose enable differs in a case that the random patterns do not
       draw, fail that proof in ``make test``. Its first run on a database
       is the next release run
   * - E2R-7
     - 7. The ``clk_core`` to ``clk_div4`` crossing and its register pairs
     - The plan names one crossing, ``cfg_fail_hold`` to the four copies.
       The hold terms also take the settings gates' enables
       (``u_lms/_2078_`` to ``_2081_``), which ``start_req4`` and
       ``blk_num`` of ``u_frm`` launch on ``clk_core``. Before the ECO these
       ended at clock gate ``ENA`` pins, outside the 80 ps limit; now they
       reach four ``clk_div4`` register ``D`` pins and form new crossing
       pairs under it. The copies capture on ungated ``clk_div4`` leaves in
       islands 14 to 16, not on the settings gates' leaves
       (``clock_clk_div4_gate28_leaf_1`` and the others of the difference
       report) that the existing ``cfg_*`` to ``set_*`` pairs use. The flops
       were picked by distance, and the report gives no clock arrival,
       while the spare rule (Spare cells (release 1.3), Connections, Hold
       and Crossings) reads both ends' arrival first and lists the new
       pairs. By run ``release-1.1``'s clock reports a new pair can reach
       91.2 ps at SS. At FF the worst pair (82.1 ps) needs about 67 ps of
       data delay beyond clock to ``QN``, while an ``INVx1`` and an AOI21 or
       OAI21 pair give about 27 ps before the wire, at the inverter's 9 ps a
       stage. The trial measured no endpoint under 5 ps, so its arrivals
       are closer, but the plan gives neither the arrivals nor the slacks.
     - medium
     - ``spare_assign.py`` reads each candidate flop's clock arrival at SS
       and FF from ECO 1's final database, with the arrival of each launch
       register of its ``D`` cone and each capture register of its ``QN``,
       and refuses a candidate with a pair over 80 ps. ``spares.txt`` lists
       the pairs. The plan lists the paths (``cfg_fail_hold``,
       ``start_req4`` and ``blk_num[1:0]`` to the four copies, the copies to
       ``live[3:0]``) with the trial's slacks.
     - the project's clock report (crossing pairs); sign-off's skew check
       and hold at FF in func and shift mode on ECO 2's final database
     - closed by run ``release-1.4``: the clock report on ECO 2's database has 1,383 ``clk_core`` to ``clk_div4`` pairs (1,367 before), -23.6 to +14.2 ps at SS and -23.1 to +9.2 ps at FF, within 80 ps; the plan lists the crossings. Open in part: the assignment reads no arrival
   * - E2R-8
     - 7. A hold miss on the release run
     - Step 7 stops the stage on a miss, since "a metal-only ECO has only
       spare buffers to repair with, and the plan would have to place them
       first". The spares are placed: every island holds 8 ``INVx1``, 2
       ``BUFx4f`` and 1 ``BUFx12f``, and after ECO 2 the report lists INV
       372, BUF4 96 and BUF12 48 free. The spare rule repairs hold by metal
       with spare INV pairs and ``BUFx4f`` cells. The release run builds the
       base again, so its arrivals can differ from the trial's, and a miss
       there leaves release 1.4 with no database and no planned fix.
     - medium
     - On a miss step 7 connects spare INV pairs or ``BUFx4f`` cells from
       islands within 40 um of the endpoint into the short path (about
       18 ps a pair and 16 ps a buffer at FF), or the assignment picks
       another spare flop by arrival (E2R-7). It then measures again and
       stops only where no spare fits.
     - step 7 of the release run; the ECO 2 run record
     - open: no repair step exists. The plan (Spare
       mapping, step 7) says what a miss does now: the hold session writes
       each endpoint under 5 ps to its record, the step ends with an error
       that names the records, and the stage stops with step 6's routed
       database, so ``make signoff`` stops before ECO 2's sign-off. A
       repair needs a step that reads those records, puts free spare INV
       pairs or ``BUFx4f`` cells within 40 um into each short path by metal
       as far as setup at SS allows, routes and measures again and stops
       only where no spare fits, or an assignment that picks the spare flop
       by arrival (E2R-7); and a trial with a planted miss that shows it
   * - E2R-9
     - 7. Existing nets that take new loads
     - The reset term of ``cfg_fail_hold`` connects to the net named
       ``rst_core_n`` (input C of ``u_frm/eco2_33_2798``). The rule that
       reuses "the first nets that the layout has" takes that net at the
       root of the core reset's buffering, while the spare rule taps the
       reset "from the nearest branch of that net". The report gives
       neither the branch nor the wire that it adds. The settings gates'
       enables ``_2078_`` to ``_2081_`` also gain hold-term pins in islands
       14 to 16. Step 7 measures hold and slew only. Setup on the existing
       paths through these nets (every ``clk_core`` register's synchronous
       reset, and the four clock-gating checks, with 435.7 ps of setup
       slack at SS in run ``release-1.0``) is first seen at sign-off, where
       a metal-only ECO can only change the tap.
     - medium
     - The plan taps ``rst_core_n`` at the buffered branch nearest the
       spare cone, proved equal by SAT like the other reused nets.
       ``spares.txt`` lists each reused layout net with the wire and pins
       that it gains. Step 7 also measures setup at SS on the paths through
       those nets.
     - step 7's setup line; sign-off's setup check at SS on ECO 2's final
       database
     - open in part. Landed: ``spares.txt`` lists each layout net that gains
       pins (the reused nets and the used spare flops' ``QN`` nets) with
       each new pin, its tap and the estimated wire; step 7 times setup at
       SS in func mode through each of them on the extracted route, with
       its routed length before and after, and stops the stage on a slack
       under 0 ps, a net without a timed path or a net not found. Both are
       tested on the ``spare_assign`` case in ``make test``, where a tight
       clock and an unknown net are seen to fail. Open: ``rst_core_n`` is
       still tapped at the root of the core reset's buffering, not at the
       nearest buffered branch. Run ``release-1.4.2``: 40 layout nets gain
       68 pins (about 707 um by estimate); setup at SS through them is
       +202.81 ps at worst (``rst_core_n`` to ``u_ffe/_17782_/ENA``)
   * - E2R-10
     - 8. Not enough spares of a kind near the logic
     - The plan says that islands 16 and 17 keep most of their spares and
       that every other island keeps its full mix. The report's spares left
       by island shows island 16 with OAI21 0 of 3, NOR2 4 of 8 and NAND2 4
       of 6, and islands 05 (INV 7, NAND2 5, one ``spare_dffcore``), 08
       (INV 6), 15 (no ``spare_dffdiv4``) and 18 (AOI21 3) below their mix.
       Islands 13, 14, 16 and 17 lie 10 to 28 um from ``live[3:0]`` (78.3,
       34.4 um) and keep AOI21 6, OAI21 2, NAND2 12, NOR2 17 and INV 23,
       against 16, 12, 24, 32 and 32 before ECO 2 and the AOI21 11 and OAI21
       10 that ECO 2 used. A further change of ECO 2's size on ``live``'s
       logic does not fit in them. Of the five ``spare_dffdiv4`` in islands
       14 to 16 one is left (island 16). The other ten free ``clk_div4``
       flops are in islands 00, 02, 03, 06, 09 and 10, whose distance the
       plan does not give. Restructuring onto other kinds does not replace
       a flop.
     - low
     - The plan corrects the text. ``spares.txt`` gives the spares of each
       kind and each flop clock left within 40 um of the registers that ECO
       2 changed, and the plan says what a further need of ``clk_div4``
       flops does (a spare flop beyond 40 um with its hop timed, or an
       all-layer ECO).
     - ``spares.txt`` of the release run
     - closed by run ``release-1.4.2``: its ``spares.txt`` lists the
       spares left within 40 um of each changed register (at
       ``u_lms/live[0]`` AOI21 25, INV 49, NAND2 40, NOR2 49, OAI21 12, one
       ``clk_div4`` flop) and the nearest free ``clk_div4`` flop 31.75 to
       34.18 um from ``live[3:0]``. Landed before: the plan's
       text corrected from run ``release-1.4``'s spares left by island, and
       what a further need of ``clk_div4`` flops does (a spare flop beyond
       40 um with the reach raised and the hop timed by step 7 and
       sign-off, or an all-layer ECO); ``spares.txt`` gives the spares of
       each kind and each flop tree left within the reach of each register
       that the ECO changes or adds, and the nearest free spare flop of each
       tree, tested on the ``spare_assign`` case
   * - E2R-11
     - 8. The 25 tied-off gates as spares
     - The plan counts the 25 gates that nothing reads as spares of their
       masters, and names them for a further change of ``live``. They keep
       their names (``u_lms/_3489_`` to ``u_lms/eco1_9_3446``), which the
       spare name rule (``spare_<kind>_i<island>_<n>``) does not match. 20
       of them have masters outside the kinds that ``spare_map.py`` maps
       onto (AND3 4, AND4 2, AO21 2, AOI211 2, OA211 4, OA21 2, OA33 2, OR3
       2). The plan sets no ``dont_touch`` on them. Their inputs join tie
       nets of other islands up to 19.28 um away (``u_lms/eco1_6_3447`` on
       ``spare_tie_i05_4``), against the rule that a tie net stays inside
       its island. 25 outputs are cut while 17 nets go, and the plan does
       not say what the other eight output nets keep, so a load left on a
       net with no driver is not excluded.
     - low
     - The plan leaves the 25 out of the spare count, or the assignment
       report lists them with their masters for the next ECO's
       ``spare_assign.py``. ``flow/eco2/edit.tcl`` sets ``dont_touch`` on
       them and their tie nets. The report lists each cut output net with
       the pins left on it, and the edit fails on a net with loads and no
       driver.
     - ``spares.txt`` and the edit's net check on the release run
     - closed by run ``release-1.4.2``: ``spares.txt`` lists the 25 gates
       by master and the 25 cut nets, each without a pin left; the edit set
       ``dont_touch`` on the 25 gates and their 10 tie nets and found 0 nets
       without a driver. Landed before: the plan leaves the 25 out of the spare count;
       ``spares.txt`` lists them with their masters, by master too, and
       each cut output net with the pins left on it; ``spare_assign.py``
       stops before any edit on a cut net that keeps a pin. The edit's net
       check fails the edit, before any database is written, on a net with
       loads and no driver, and counts an output port as a load (it had
       counted it as a second driver); the edit checks and records that the
       tied-off gates and their tie nets are ``dont_touch``. In ``make
       test`` the edit runs on a database made from the ``spare_assign``
       case, and two bad copies of its assignment, one without the rewire
       that empties a cut net and one without a driver, each fail the net
       check. The tie nets of other islands (up to 19.28 um) stay as
       assigned
   * - E2R-12
     - The ``[frozen]`` keep list and the goals against the database they
       compare with
     - The keep list (``base_layers``, ``ports``, ``pins``, ``pin_order``,
       ``outline``, ``clock_tree``) has no exception, and the goals set
       ``cells_added``, ``cells_removed``, ``cells_moved`` and
       ``cells_resized`` to 0. That holds only against ECO 1's final
       database, and the plan does not name the database that the
       ``[frozen]`` table of ``signoff/anthem_mlse_eco2.toml`` compares
       with. Against the frozen design, ECO 2's database carries ECO 1's
       cells (72 added and 17 removed, under ECO 1's except list) and ECO
       1's rerouted nets (164 in run ``eco1``).
     - medium
     - The plan and ``signoff/anthem_mlse_eco2.toml`` name ECO 1's final
       database as the reference of the ``[frozen]`` table and the goals.
       Otherwise the table carries ECO 1's except list and the goals add
       ECO 1's counts.
     - sign-off's ``[frozen]`` goals on ECO 2's final database
     - closed: the plan and ``signoff/anthem_mlse_eco2.toml`` name ECO 1's final database as the start; sign-off reads 0 cells added, removed, moved and resized against it
   * - E2R-13
     - The ``nets_rerouted`` goal
     - The goal of 200 is the 140 touched nets and 60 neighbours (43%).
       The ECO 1 figures that the plan cites (164 rerouted at sign-off for
       at most 206 edited nets) give no share of neighbours. The 17 removed
       nets lose their metal too and are left out of the 140. Run
       ``eco2-trial`` routed the change (step 6), but the plan gives no
       rerouted count from it.
     - low
     - The goal comes from the trial's measured count with a stated
       margin, and the plan says whether a removed net counts.
     - sign-off's ``nets_rerouted`` on ECO 2's final database
     - closed: the plan states that a removed net counts, since it loses
       its metal, and gives the goal's basis: run ``release-1.4`` measured
       160 at sign-off, the edit's 157 nets (132 routed again and 25
       removed) and 3 more, and the goal of 200 keeps 40 nets (25%) over it
       for a base built again; ``signoff/anthem_mlse_eco2.toml`` says the
       same
   * - E2R-14
     - Figures and wording of the plan
     - "25 in ``u_lms``, 6 in ``u_frm``": the difference report lists 26
       gates in ``u_lms`` (``eco2_6`` to ``eco2_31``) and 5 in ``u_frm``
       (``eco2_32`` to ``eco2_36``). "About 30 um of wire to islands 13 to
       16": island 16 (99.7, 28.6 um) lies about 55 um from the point
       (58.16, 41.58 um) within 7.72 um of which the ``clk_core`` copy
       stands, and the stage's reach is measured from a spare to the centre
       of the cells that it connects, which bounds no net's length. New
       registers: ``cfg_fail_hold``'s ``D`` takes "the write decode and
       ``rst_n``", where the layout input is ``rst_core_n`` and the spare
       rule never uses the port ``rst_n``. "No test coverage is lost"
       (E2R-4) and "the only crossing" (E2R-7).
     - low
     - The plan's text.
     - none: the plan as corrected
     - closed: the plan's text corrected (26 and 5 gates, the 55 um wire to island 16, ``rst_core_n``)

The review found no fault in these parts: the counts of spares used (61
gates, NOR2 15, NAND2 13, INV 12, AOI21 11 and OAI21 10; by island 22, 19,
11, 4, 2, 2 and 1) and left (AOI21 181, INV 372, NAND2 275, NOR2 369, OAI21
134; 43 ``spare_dffcore``, 52 ``spare_dffdiv2`` and 11 ``spare_dffdiv4``,
the 111 flops of release 1.3 less the 5 used); the 157 nets whose pins
change (96 and 61) and the 140 after the edit; the setup budgets, 861 ps
for the crossing and 3,764.7 ps inside ``clk_div4``; the tie nets, none
over 16 pins after the edit (``spare_tie_i13_2`` takes 14 pins of tied-off
gates); the ``clock_tree`` key, since no spare flop changes clock net; and
the ``cells_*`` goals of 0 against ECO 1's final database, which the
tie-off in place of removal keeps. Insertion, skew and the slacks of ECO
2's database are not shown by this review; the release run of ECO 2 gives
them.
