First full pass: clock trees, routing and sign-off
==================================================

Run ``first-pass``: the trial netlist through every stage of the flow,
``make place``, ``make cts``, ``make route``, ``make finish`` and the full
``signoff run``, all on 8 threads (``NUM_CORES = 8``). Synthesis and
placement are unchanged from the trial netlist (113,242 placed instances).

Clock trees in the flow
-----------------------

``flow/hooks/pre_cts.tcl`` runs ``flow/clock_trees.tcl`` in place of the
stock builder call (ORFS makes that call after the hook; the hook renames it
to a note):

1. The three root gates (ICGx4) side by side at the die centre; the SRAM
   clock pins off the tree; clock wires estimated on M5.
2. ``clock_tree_synthesis -clk_nets`` on the 173 nets below the root gates,
   BUFx12 throughout.
3. Each SRAM on its nearest clk_div2 leaf (3 to 61 um from the leaf buffer).
4. Delay buffers behind the earlier roots: 2 on clk_core, 4 on clk_div4.
5. The four source registers (``core_enable``, ``reset_low_seen``,
   ``source_phase``) behind a chain of 12 BUFx4, which brings them from
   197.0 ps to 566.9 ps at SS against the core tree's mean of 565.1 ps. They
   take ``rst_n`` from a port, and sign-off holds registers on port paths to
   within 5% of the period of the mean arrival.

The step is deterministic: three builds gave the same arrivals to 0.1 ps. The
tree build, matching and chain take about 20 minutes (one timing update a
minute); ``CTS_SNAPSHOTS = 1`` keeps the legalized trees before repair, and
``make cts_resume`` repeats the repair alone from there. The trees of run
``first-pass`` are those of ``cts-try3``'s snapshot; its repair was made by
``make cts_resume`` with the committed hook (setup only, 4 min 49 s).

Clock report on the trees before repair (``flow/clock_report.tcl``, one corner
a session, placement estimate with M5 clock wires; full text in
``runs/reports/first_cts_clocks_ss.txt`` and ``_ff.txt``)::

   SS        count    min    mean    max   skew   limits
   clk_core   2370  492.5   547.4  580.3   87.8   insertion over 350, skew over 80
   clk_div2   6932  504.0   529.4  631.8  127.8   insertion over 420, skew over 80
     macros      8  526.3   560.9  628.9  102.7
   clk_div4   1964  501.6   557.6  591.1   89.5   insertion over 420, skew over 80
   source ahead  4  569.8   572.0  578.4    8.7

   FF        count    min    mean    max   skew
   clk_core   2370  276.9   312.8  340.2   63.3   ok
   clk_div2   6932  282.3   299.6  390.8  108.4   skew over 80 (registers alone 83.7)
     macros      8  298.2   327.7  390.8   92.6
   clk_div4   1964  271.9   305.9  326.2   54.3   ok

   crossing pairs        pairs    SS min   SS max    FF min   FF max
   clk_core -> clk_div2    185     -36.2     36.1     -25.8     28.4
   clk_core -> clk_div4   1367     -44.7     17.9     -39.0     -0.3
   clk_div2 -> clk_core   1962     -33.7     22.8     -22.9     14.1
   clk_div4 -> clk_core    247     -28.2     17.3     -11.5     25.7
   offset clk_div2 - clk_core: -18.0 ps (SS), -13.2 ps (FF)
   offset clk_div4 - clk_core: +10.2 ps (SS), -6.9 ps (FF)

Every crossing register pair is within 45 ps at both corners (limit 80).
Insertion at FF is within 350/420 ps; at SS it is 130 to 210 ps over. Skew
within clk_div2 (the SRAM on a leaf 61 um from its buffer, and the registers
behind the 288-register ``u_vit_b/u_acs`` gate) is over 80 ps at both
corners; clk_core and clk_div4 are over at SS only.

Hold after the tree
-------------------

``flow/hold_report.tcl`` on the snapshot, one corner a session, the flow's
constraints with scan_en free, endpoints below the 20 ps margin
(``runs/reports/first_cts_hold_pre_repair.txt``): 10,476 at FF and 2,479 at
SS. Most are scan inputs (5,865 clk_div2, 1,884 clk_core and 1,477 clk_div4
at FF): a scan flop's Q reaches the next flop's SI with almost no delay, so
any skew between neighbours is a hold miss. The worst are SRAM write data
(-94.1 ps at FF, ``u_hist_x0`` on its far leaf) and scan inputs (-108.9 ps
at SS within clk_div2).

The flow's repair sees more: with both corners loaded, it found 11,157
endpoints and a worst of -152.7 ps (``scan_in[7]`` into
``u_lms/u_grad/gradient[67]/SI``). A divided clock gets the slow corner's
latency up to its root gate at the fast corner too, so the flow's view of
core-to-divided hold is worse than sign-off's, one corner at a time.

OpenROAD's hold repair did not end on this design:

- Both corners loaded (runs ``cts-try2`` and ``cts-try3``): 2,600 buffers in
  the first 1,900 iterations took total slack from -101,364 to about
  -46,000 ps; then more than 3,600 buffers gained under 1,000 ps, with the
  worst endpoint unchanged, and the runs were stopped after 25 minutes of
  repair. ``-max_buffer_percent 5`` did not stop it (``cts-try3``, past
  6,000 buffers), nor did ``-max_passes 2`` and ``-max_iterations 2000``
  (``cts-try4``, from the snapshot, stopped at iteration 4,130).
- FF alone (``flow/repair_hold.tcl``, a trial): total slack from -29,631 to
  -9,715 ps in 2,000 iterations and 2,734 buffers, then flat at -9,674 ps
  with buffers still being added; stopped at iteration 2,500.

The flow therefore repairs only setup after the tree
(``flow/hooks/post_cts.tcl``) and fixes hold by the project's ECO,
``flow/eco_hold.tcl``, one corner a session (FF, then SS; ``make cts``
runs it). For each scan input under the margin it puts as many BUFx2 in front
of the pin as the miss needs, at the delay that one buffer was measured to
add, then legalizes. A scan input's setup window is a whole period, so the
buffers cannot break setup; other endpoints are not touched. On the trees'
database at FF (trial at 3 threads, ``runs/reports/first_eco_hold_trial_ff.txt``):
one buffer adds 11.6 ps; 9,230 scan inputs under 20 ps took 14,603 buffers
and left 396, which took 583 more. Total negative hold slack went from
-29,631 to -10,847 ps; what is left lies on functional inputs, SRAM inputs and
ports (worst -94.2 ps, SRAM write data). Worst setup at FF after it:
+234.7 ps.

Repair after global routing is skipped (``SKIP_INCREMENTAL_REPAIR = 1``): in
the first routing run its ``repair_design`` finished its pass over 116,000
nets and then ran on one thread for 38 minutes with no output; the run was
stopped (``grt-try1``).

The ECO in the flow (``make cts_hold``, 8 threads, 5 min 54 s) gave the
trial's figures exactly at FF (15,187 buffers). At SS it found 4 scan inputs
under 20 ps (one buffer adds 19.5 ps there) and added 4 buffers. After it,
no scan input misses hold at either corner (``flow/hold_report.tcl``,
``runs/reports/first_cts_hold_after_eco.txt``); what is left:

===========  ==========  =========  =======  ==========  ===================================
corner       launch      capture    pin      endpoints   worst (ps)
===========  ==========  =========  =======  ==========  ===================================
FF           clk_div2    clk_div2   SRAM     280         -94.2 ``u_hist_x0`` write data
FF           clk_core    clk_div2   D         76         -40.6 ``u_hist/hz0_wd``
FF           clk_core    clk_core   D         37         -45.7 ``u_frm/word_data`` (west port)
FF           others                           99         -57.7
SS           clk_div2    clk_div2   SRAM      53         -55.5 ``u_hist_x0`` write data
SS           clk_core    clk_div2   D         63         -36.5 ``u_hist/hz0_wd``
SS           clk_core    clk_core   D         22         -75.6 ``u_frm/word_data[0]``
SS           others                           28         -65.4
===========  ==========  =========  =======  ==========  ===================================

Worst setup after the ECO: +144.0 ps at SS and +234.7 ps at FF (placement
estimate, the flow's constraints). Instances: 135,056 in ``5_1_grt.odb``, of
which 4,150 taps, 2,464 clock-tree cells and 15,191 hold buffers.

Global routing
--------------

``make route`` on 12 threads, without repair after global routing and without
antenna repair (the kit has neither antenna rules nor a diode cell; in run
``grt-try2`` the antenna check after a repair that had nothing to insert ran
for 17 minutes and was stopped). Pin access 10.1 min, routing 5.6 min, 17.3
min in all, 2.5 GB peak:

======  ==========  =========  =======  ========
layer   resource    demand     usage    overflow
======  ==========  =========  =======  ========
M2        786,254    317,330   40.4%    0
M3      1,069,150    373,943   35.0%    0
M4        822,888    100,414   12.2%    0
M5        820,626     30,200    3.7%    0
M6        550,630     41,833    7.6%    0
M7        555,316      1,084    0.2%    0
total   4,604,864    864,804   18.8%    0
======  ==========  =========  =======  ========

130,261 nets, 682,236 um of wire, no overflow. The picture of the placement
at this stage is ``doc/images/first_pass_cts.png``.

Hold ECO on the other endpoints (a trial, for the next pass)
------------------------------------------------------------

The ECO above leaves register D pins and SRAM inputs, whose setup window is
their own. ``flow/eco_hold.tcl`` now takes them too: the FF session writes
their misses to a file (``ECO_HOLD_RECORD``), and the SS session reads it
(``ECO_HOLD_GUARDED_FROM``), sizes each chain for the larger need of the two
corners, and cuts it to what the pin's setup slack at SS allows with 30 ps to
spare. ``make cts_hold`` runs it so from this commit on; the routed database
of ``first-pass`` was made without it. The trial on the same trees
(``runs/reports/first_eco_hold_guarded_trial.txt``, 3 threads a session):
FF recorded 1,257 other endpoints under 20 ps; SS added 2,797 buffers on
1,259 endpoints, 60 of them cut short by setup. After it, worst hold at SS is
+20.4 ps and worst setup at SS +124.7 ps; at FF 27 endpoints miss hold, all
write-data inputs of the SRAM ``u_hist_x0``, worst -20.0 ps. That SRAM hangs
61 um from its leaf buffer; a leaf of its own is the fix at the tree.

Not done at this point
----------------------

Detailed routing was running when this record was written; fill, GDS, the
clock and hold reports on extracted parasitics, the scan flush on the final
netlist and the full sign-off run follow it.
