Clock trees against the plan (DR-4, DR-5)
=========================================

All runs start from the committed placement (``3_place.odb`` and
``3_place.sdc`` of the trial-place build, copied unchanged). Each tree was
built in one openroad session with both corners loaded, as the flow's clock
tree step does, on 4 threads, with the platform's dont-use list plus
``DFFHQx4*``. Each result was then judged in separate sessions, one corner a
session: ``flow/clock_report.tcl`` for insertion and skew, and a timing
session that reads the functional SDC with ``::clock_tree_built`` set,
propagates the clocks, estimates placement parasitics with the platform's RC
and prints worst and total slack. No timing repair, routing or sign-off run
was made on any of these trees.

Figures are late arrivals at the clock pins in ps, counted from the
``clk_core`` port, with the SDC's 5% derates. Limits from the architecture
plan: insertion at most 350 ps (core) and 420 ps (divided), skew at most
80 ps within each clock and at every crossing register pair.

The report script
-----------------

``flow/clock_report.tcl`` finds each tree's sinks by walking the clock net
from its root gate (``u_clk/u_gate_*/u_icg``) through buffers, inverters and
clock gates, and checks that the gate carries the expected clock. For each
clock it prints the count, minimum, mean and maximum insertion of all
sinks, of the registers and of the SRAMs, the skew (maximum less minimum)
and the earliest and latest sink. The four registers ahead of the root
gates (the divider and the core enable) are listed on their own line. For
each launch and capture clock it takes every endpoint with a crossing path
and every launch-clock register in its fan-in, and prints the range of
capture less launch latency over those pairs. Endpoints on a clock gate's
enable get a line of their own, without a limit: their check is at the
gate's clock pin, inside the tree. Last come the mean offsets of clk_div2 and
clk_div4 against clk_core.

It exits with 1 when a section can't be computed. Seen failing:

- missing database (``CLOCK_REPORT_ODB=/tmp/missing.odb``): ORD-0007, exit 1;
- no Liberty list (``CLOCK_REPORT_LIBS=""``): ``FAIL setup``, exit 1;
- its first version on run ``cts-stock-h8``: 11,128 register clock pins on no
  tree and 2,334 capture registers without a tree sink (odb escapes bus
  brackets in names and STA does not), exit 1. Fixed by keeping STA's pin
  objects;
- on run ``trees1``, a crash (signal 11 at FF, 6 at SS) in the crossing
  section: path ends were read after other timing queries had freed them.
  Exit code 139 and 134. Fixed by taking the endpoints out first.

Each run takes about 60 s a corner at 4 threads.

Run cts-stock-h8: the stock tree, for reference
-----------------------------------------------

The flow's call (``repair_clock_inverters``, ``clock_tree_synthesis
-sink_clustering_enable -repair_clock_nets``, ``detailed_placement``), 4
threads, about 3 minutes. The tool's lines::

   [INFO CTS-0033] Balancing latency for clock clk_div2
   [INFO CTS-0036]  inserted 54 delay buffers
   [INFO CTS-0037] Total number of delay buffers: 176

Clock report (the final script)::

   SS         count     min    mean     max   skew
   clk_core    2370   722.4   757.0   814.2   91.8
   clk_div2    6932  1467.7  1521.9  1573.4  105.7
     macros       8  1483.7  1517.7  1548.5   64.8
   clk_div4    1964  1377.7  1403.4  1433.6   55.8
   source ahead   4   823.5   827.7   833.6   10.1

   FF         count     min    mean     max   skew
   clk_core    2370   423.8   455.5   511.1   87.3
   clk_div2    6932   890.4   924.5   982.0   91.6
   clk_div4    1964   823.6   844.8   880.1   56.5

   crossing pairs        pairs    SS min   SS max    FF min   FF max
   clk_core -> clk_div2    370     725.1    813.1     445.4    524.2
   clk_core -> clk_div4   2734     615.5    696.9     357.0    437.7
   clk_div2 -> clk_core   3924    -799.9   -737.6    -520.6   -462.1
   clk_div4 -> clk_core    494    -695.6   -603.8    -438.5   -348.2
   offset clk_div2 - clk_core:  764.9 ps (SS), 469.0 ps (FF)
   offset clk_div4 - clk_core:  646.4 ps (SS), 389.3 ps (FF)

Timing without repair: SS setup -447.4 ps (TNS -68,877 ps), SS hold
-829.6 ps; FF setup +106.2 ps, FF hold -542.2 ps (TNS -655,748 ps).

The cause, read on the worst setup path (div2 register
``u_vit_a/u_traceback/rev0[79]`` to core register ``u_out/dec_chunk[15]``,
slack -447 ps at SS): the builder treats the three root gates as sinks of
the source net and balances each clock's latency across that hierarchy. It
put 34 BUFx24 (about 25 ps each at SS) between the source net and the div2
root gate, and 6 more behind it: the div2 gate's clock pin sits at 1,048 ps
and its registers at about 1,540 ps, against 640 ps for the core register.
The same mechanism delays clk_div4 (8 delay buffers) and the source
registers. It is the skew between trees named in DR-4 and DR-5, made by the
tool's latency balancing rather than by the divider or the trunk length.

Run trees1: one tree a root gate, M5 clock wires, BUFx12
---------------------------------------------------------

``flow/clock_trees.tcl``, first version: SRAM clock pins disconnected
before the tree, ``set_wire_rc -clock -layer M5``, ``clock_tree_synthesis
-clk_nets`` on the 173 nets below the root gates (the three root nets and
every clock gate's output), ``-buf_list``/``-root_buf`` BUFx12, then the
SRAMs connected to the nearest div2 leaf net and delay buffers behind the
earlier root gates. The source net is left out, so no chain is built ahead of
a root gate (CTS-0036: 2 and 1 delay buffers). CTS-0179 ("No paths found for
pin") was printed 1,001 times, for register clock pins such as
``u_pf/queue_tail[*]``; its effect was not traced.

At SS: clk_core 555 to 670 ps (mean 616, skew 115), clk_div2 502 to 672
(mean 535, skew 171), clk_div4 486 to 588 (mean 543, skew 101). Offsets
-80 ps (div2) and -73 ps (div4). The worst div2 to core setup path went from
-447 ps to +439 ps.

What failed: the root matching loop. Its first buffer behind the core gate
made that tree no later (the gate's load fell), and the loop went on to 6
buffers: clk_core ended 80 ps later than the divided trees instead of level
with them. The loop now stops with an error when a buffer does not delay its
tree, and stops within 12 ps of the latest tree. The timing session of this
run printed slack in the wrong unit; no slack figure is kept from it.

Run trees2: root gates together at the die centre, ICGx4
--------------------------------------------------------

As trees1, plus: the three root gates swapped to ICGx4_ASAP7_75t_L (ICGx1
drove the div2 root net with 88 ps of slew at SS) and placed 2 um apart at
the die centre, then legalised. After trees1 they stood at x = 59, 128 and
161 um, so the source net, buffered by the placement repair, reached them at
different times. The four source registers were moved beside them. Tool
lines::

   clock_trees: mean arrivals before matching clk_core 445.0 clk_div2 462.0 clk_div4 389.1
   clock_trees: clk_core 2 delay buffers, mean arrival 452.7 ps
   clock_trees: clk_div4 3 delay buffers, mean arrival 450.6 ps

Clock report::

   SS         count    min    mean    max   skew   limits
   clk_core    2370  442.3   502.8  556.9  114.7   insertion over 350, skew over 80
   clk_div2    6932  449.0   484.3  623.0  174.0   insertion over 420, skew over 80
     macros       8  479.5   524.3  609.2  129.7
   clk_div4    1964  403.3   460.1  500.2   96.9   insertion over 420, skew over 80
   source ahead   4  173.5   174.0  174.5    1.0

   FF         count    min    mean    max   skew
   clk_core    2370  271.9   316.5  363.8   91.9   insertion over 350, skew over 80
   clk_div2    6932  275.7   305.1  420.6  144.9   insertion over 420, skew over 80
     macros       8  300.0   340.9  420.6  120.6
   clk_div4    1964  236.0   276.7  306.0   69.9   ok

   crossing pairs        pairs    SS min   SS max    FF min   FF max
   clk_core -> clk_div2    370     -51.3     65.9     -36.7     59.9
   clk_core -> clk_div4   2734     -93.7    -35.1     -73.2    -33.9
   clk_div2 -> clk_core   3924     -45.2     32.0     -38.3     23.2
   clk_div4 -> clk_core    494      26.5     80.5      24.3     69.5
   offset clk_div2 - clk_core:  -18.5 ps (SS), -11.4 ps (FF)
   offset clk_div4 - clk_core:  -42.7 ps (SS), -39.8 ps (FF)

No clk_div2/clk_div4 crossing was found in the timed paths.

Timing without repair: SS setup -129.5 ps (TNS -609 ps), SS hold -160.9 ps;
FF setup +108.7 ps, FF hold -117.9 ps (TNS -39,961 ps). The worst setup path
is the ``rst_n`` port into ``u_clk/source_phase[0]``, which the move to the
centre put 130 um from its port, clocked 174 ps at SS against a port budget
counted from the mean arrival (about 480 ps). The worst hold paths end on
scan inputs: ``u_clk/div_phase[1]/SI`` (from a source register clocked about
300 ps earlier) and ``u_vit_b/u_traceback/bank/SI`` (within clk_div2, 102 ps).

Against the plan: the skew at crossing pairs is within 80 ps at FF, and at SS
except core to div4 (-94 ps) and div4 to core (+81 ps), both carried by the
43 ps offset of clk_div4. Insertion is 140 to 200 ps over its limits at SS,
and skew within each clock is 97 to 174 ps. The late sinks are registers
behind functional clock gates (latest in clk_div2: ``u_vit_b/u_acs``, whose
gate drives 288 registers) and the SRAMs on leaf nets that also clock registers (up to 61 um
from the leaf buffer). These are the gated branches that -clk_nets leaves
unbalanced, as the closing notes record.

Run trees3: leaf padding (failed)
---------------------------------

As trees2 with the source registers left in place, a BUFx12 of its own
beside each SRAM clock pin, and, in two passes, BUFx4 delay buffers ahead of
each leaf driver whose sinks arrived more than 15 ps before the tree's
latest leaf. ``insert_buffer`` with one load pin crashed (signal 11 in
``odb::dbBlock::makeNewInstName``), so the buffers were made in odb. The
padding inserted 293, 3,550 and 311 buffers in the first pass and 319, 5,001
and 260 in the second; the latest div2 leaf moved from 569 to 727 ps, as
padded leaves overshot. The session hit its 25-minute limit during root
matching. The padding step was taken out of ``flow/clock_trees.tcl``.

Run trees4: trees2 with the source registers in place
-----------------------------------------------------

The committed state of ``flow/clock_trees.tcl``: as trees2, with the four
source registers left where the placer put them. Build about 8 minutes (each
root-matching buffer costs a timing update of about a minute). Tool lines::

   clock_trees: 8 SRAM clock pins disconnected from clk_div2
   clock_trees: 173 nets below the root gates
   clock_trees: mean arrivals before matching clk_core 453.4 clk_div2 470.8 clk_div4 392.6
   clock_trees: clk_core 2 delay buffers, mean arrival 461.1 ps
   clock_trees: clk_div2 0 delay buffers, mean arrival 470.8 ps
   clock_trees: clk_div4 4 delay buffers, mean arrival 477.5 ps

Clock report (the final script)::

   SS         count    min    mean    max   skew   limits
   clk_core    2370  450.1   510.7  564.8  114.7   insertion over 350, skew over 80
   clk_div2    6932  457.9   493.1  631.9  174.0   insertion over 420, skew over 80
     macros       8  488.3   533.1  618.0  129.7
   clk_div4    1964  429.1   485.9  526.0   96.9   insertion over 420, skew over 80
   source ahead   4   89.4   122.8  134.1   44.7

   FF         count    min    mean    max   skew
   clk_core    2370  274.1   318.7  366.0   91.9   insertion over 350, skew over 80
   clk_div2    6932  278.7   308.1  423.6  144.9   insertion over 420, skew over 80
     macros       8  303.0   343.9  423.6  120.6
   clk_div4    1964  248.7   289.3  318.6   69.9   ok

   crossing pairs        pairs    SS min   SS max    FF min   FF max
   clk_core -> clk_div2    370     -50.3     66.9     -35.9     60.7
   clk_core -> clk_div4   2734     -75.8    -17.2     -62.8    -23.4
   clk_div2 -> clk_core   3924     -46.2     31.1     -39.1     22.4
   clk_div4 -> clk_core    494       8.6     62.6      13.8     59.1
   offset clk_div2 - clk_core:  -17.5 ps (SS), -10.6 ps (FF)
   offset clk_div4 - clk_core:  -24.8 ps (SS), -29.4 ps (FF)

Every crossing register pair is within 80 ps at SS and at FF (worst -75.8 ps,
core to div4 at SS). Clock gate enables across clocks see -163 to -170 ps
(core to div4 gates) and -130 ps (div2 to core gates) at SS; these are
checked at the gates' clock pins and have no limit in the plan.

Timing without repair: SS setup -121.8 ps (TNS -623 ps), SS hold -290.4 ps
(TNS -14,006 ps); FF setup +99.4 ps, FF hold -196.9 ps (TNS -36,713 ps). The
worst setup path is still ``rst_n`` into ``u_clk/source_phase[0]``: with the
source registers in place it is no better (-121.8 against -129.5 ps). Those
registers are clocked at 89 to 134 ps at SS, about 380 ps ahead of the trees'
mean, while the port's budget counts from that mean. The worst hold path is
the scan input of ``u_clk/div_phase[1]``, fed from a source register clocked
that much earlier. Both come from registers that sit ahead of the root gates;
in the stock result they were late (828 ps) because the builder delayed the
source net too. Hold repair and a look at the ``rst_n`` path in ``u_clk``
are left to the flow and to the RTL's owner.

Hook lines for the flow (not applied)
-------------------------------------

``flow/clock_trees.tcl`` replaces the tree builder's call. ORFS makes that
call in ``cts.tcl`` itself, so the closest use without a platform change is
a PRE_CTS hook that builds the trees. Whether the stock call after it leaves
the built trees alone was not checked: none of this was run in ORFS. The
settings for ``flow/config.mk``::

   export ANTHEM_CLOCK_TREES = flow/clock_trees.tcl
   export PRE_CTS_TCL        = flow/hooks/pre_cts.tcl

and ``flow/hooks/pre_cts.tcl``::

   # Pre-CTS hook
   source $::env(ANTHEM_CLOCK_TREES)
   clock_trees_before
   clock_trees_build
   clock_trees_after

The estimate after the tree should then use the same clock wires: add
``set_wire_rc -clock -layer M5`` ahead of ``estimate_parasitics
-placement`` in ``flow/hooks/post_cts.tcl``. The clock report is run after
the step, once a corner::

   CLOCK_REPORT_ODB=<4_1_cts.odb> CLOCK_REPORT_CORNER=SS \
   CLOCK_REPORT_LIBS="<the slow corner's Liberty files, SRAM view included>" \
   openroad -threads 4 -exit flow/clock_report.tcl

The report reads the platform's RC (``setRC.tcl``, 51 ohm/um clock wires)
unless ``CLOCK_REPORT_RC`` names another file; the figures above use the
platform's.

Not done
--------

- Insertion within 350/420 ps and skew within 80 ps in each clock: not met.
  Next steps: clock gates at tap level (their clock pins on the upper tree
  levels, so gated branches keep the depth of free ones), one SRAM buffer
  each, and matched delay on free leaves counted in buffers of a measured
  delay rather than by the padding of trees3.
- One common trunk from the west edge to the centre was used in place of
  three matched trunks: the three root gates share one source net and sit at
  the centre. The plan places them at the west edge.
- Timing repair, routing, sign-off and the signoff clocks check (clock-pin
  slew, port registers) on any of these trees.
- The hold paths through scan inputs between trees: the stock result's hold
  -1007 ps into ``u_hist/hz0_addr[6]/SI`` is a scan path; chains that leave
  a tree are not checked here.
