--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -76,9 +76,11 @@
 Below each root gate ``flow/clock_trees.tcl`` builds one tree of four
 stages: root buffers beside the gate, taps, branches and leaves. Groups are
 formed by bisection of the placed loads, with a bound on count and span at
-each stage, and each buffer stands at its group's centroid; the root buffers
-stand at the centre and drive the long wires to the taps. Every register is
-therefore four buffers below its root gate. A unit clock gate takes the place
+each stage (span: the half perimeter of the bounding box of the group's
+placed loads, so "within 20 um" below bounds that half perimeter), and each
+buffer stands at its group's centroid; the root buffers stand at the centre
+and drive the long wires to the taps. Every register is therefore four
+buffers below its root gate. A unit clock gate takes the place
 of the stage buffer at the level that its register group needs. A gate with
 at most 24 registers within 20 um drives them as a leaf; a larger one drives
 leaves or branches of its own and moves to their centre. A gate that drives
@@ -288,10 +290,10 @@
 ``scan_out`` is defined from shift edge L_i on, where L_i is the length of
 chain i, once ``scan_in`` has been driven with defined values from the
 first edge. The chain plan of the final database gives each L_i. In run
-``release-1.4`` the frozen database of release 1.3, with its 111 spare
-flops, has chains of 1,188 flops (chains 0 and 1), 1,735 (chains 2 to 5),
-990 and 989 (chains 6 and 7); release 1.1 had 982 to 1,722 flops and
-release 1.0 982 to 1,731. The RTL ties ``scan_out`` to 0.
+``release-1.4`` ECO 1's final database has chains of 1,193 flops (chain 0,
+with ECO 1's five ``record`` flops), 1,188 (chain 1), 1,735 (chains 2 to
+5), 990 and 989 (chains 6 and 7); releases 1.1 and 1.2 had 982 to 1,722
+flops and release 1.0 982 to 1,731. The RTL ties ``scan_out`` to 0.
 
 Framing
 -------
@@ -526,6 +528,12 @@
    review AR-4). Written values
    taken at block k+4's own ``w_sob`` replace the updated ones.
 
+   When block k's ``fail`` (Status counters) is 1, the update of block k
+   is computed and never applied: neither ``U_j`` nor ``V_p`` of block k
+   reaches ``bank_j`` or ``p``, so ``bank_j`` and ``p`` are those that a
+   frozen block k would leave. A failing block drops its own update only;
+   the updates of the other blocks follow the rules above.
+
 Status counters
    For each block, with its own ``err_threshold``, ``err_limit`` and
    ``occ_min``:
@@ -570,7 +578,18 @@
    * - 5
      - 1 when block k-1 exists since the last reset
    * - 4:0
-     - 0
+     - ``fail_run``: the number of consecutive blocks, ending with block
+       k-1, whose ``fail`` is 1, saturating at 31
+
+``fail_run`` counts complete blocks, as the block number does: an aborted
+attempt neither counts in a run nor ends one. It is 0 when block k-1's
+``fail`` is 0 or bit 5 is 0. A reset clears it, so the first record
+after a reset carries 0 and the second carries the ``fail`` of the first
+block. A configuration change does not clear it. With ``fail_run(k)`` the
+field of block k's record::
+
+   fail_run(k) = 0                              when bit 5 is 0 or fail(k-1) = 0
+   fail_run(k) = min(fail_run(k-1) + 1, 31)     otherwise
 
 Memories
 --------
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -130,6 +130,12 @@
        written before block k+4's ``w_sob`` replaces the registers it
        writes. A write taken at a ``w_sob`` after block k's and before block
        k+3 completes drops block k's update.
+   * - A failing block and its adaptation update
+     - The update of a block whose ``fail`` is 1 is computed and never
+       applied, so the taps and ``p`` are those that a frozen block would
+       leave; the updates of the other blocks are applied as before. The
+       next block's status record counts the failing run in bits 4:0
+       (``fail_run``, saturating at 31; specification, East output).
    * - A packet word inside a block
      - The block is aborted and the packet is discarded.
    * - ``w_sob`` inside a block
@@ -138,7 +144,9 @@
      - The word is a packet word; ``w_sob`` is not read.
    * - A reset during a block or its output
      - The block yields nothing more; outputs are 0 from the fourth cycle
-       after ``rst_n`` is first low.
+       after ``rst_n`` is first low. The first status record after the
+       reset carries ``fail_run`` 0, also when the reset came during a
+       record.
    * - A survivor bank read and write
      - Never on one bank in one cycle: the forward pass and the traceback use
        different banks.
