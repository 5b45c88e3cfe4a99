diff --git a/doc/interface.rst b/doc/interface.rst
index 9d2d8e7..2186360 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -131,11 +131,21 @@ Where requests meet
        writes. A write taken at a ``w_sob`` after block k's and before block
        k+3 completes drops block k's update.
    * - A failing block and its adaptation update
-     - The update of a block whose ``fail`` is 1 is computed and never
-       applied, so the taps and ``p`` are those that a frozen block would
-       leave; the updates of the other blocks are applied as before. The
-       next block's status record counts the failing run in bits 4:0
-       (``fail_run``, saturating at 31; specification, East output).
+     - With ``fail_hold`` (bit 1 of register 46) at 1 in the block's own
+       copy, taken at its ``w_sob``, the update of a block whose ``fail`` is
+       1 is computed and never applied, so the taps and ``p`` are those that
+       a frozen block would leave; the updates of the other blocks are
+       applied as before. With ``fail_hold`` at 0, its reset value, the
+       block's ``fail`` does not touch its update. A frozen block computes
+       no update whatever its copy of ``fail_hold``, which acts only on
+       blocks that were not frozen. With either value the next block's
+       status record counts the failing run in bits 4:0 (``fail_run``,
+       saturating at 31; specification, East output).
+   * - A write of ``fail_hold`` and a failing block's update
+     - The write is taken at the next ``w_sob`` and sets that block's copy
+       and those of the blocks after it; the copies of blocks already
+       started keep their value. Like every write, it drops the updates of
+       blocks that started before it and have not been applied yet.
    * - A packet word inside a block
      - The block is aborted and the packet is discarded.
    * - ``w_sob`` inside a block
diff --git a/doc/specification.rst b/doc/specification.rst
index 93dba22..465bd64 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -290,10 +290,12 @@ Scan shift. In shift mode (``test_mode`` and ``scan_en`` at 1) bit i of
 ``scan_out`` is defined from shift edge L_i on, where L_i is the length of
 chain i, once ``scan_in`` has been driven with defined values from the
 first edge. The chain plan of the final database gives each L_i. In run
-``release-1.4`` ECO 1's final database has chains of 1,193 flops (chain 0,
-with ECO 1's five ``record`` flops), 1,188 (chain 1), 1,735 (chains 2 to
-5), 990 and 989 (chains 6 and 7); releases 1.1 and 1.2 had 982 to 1,722
-flops and release 1.0 982 to 1,731. The RTL ties ``scan_out`` to 0.
+``release-1.4`` the final databases of ECO 1 and ECO 2 have chains of
+1,193 flops (chain 0, with ECO 1's five ``record`` flops), 1,188 (chain
+1), 1,735 (chains 2 to 5), 990 and 989 (chains 6 and 7); ECO 2 uses five
+spare flops where they stand, so its chains are ECO 1's. Releases 1.1 and
+1.2 had 982 to 1,722 flops and release 1.0 982 to 1,731. The RTL ties
+``scan_out`` to 0.
 
 Framing
 -------
@@ -392,17 +394,23 @@ ignored. A write to an address not in the table is ignored.
      - [8:0] unsigned
      - 32
    * - 46
-     - control: bit 0 ``freeze`` (1 stops adaptation)
-     - [0]
+     - control: bit 0 ``freeze`` (1 stops adaptation), bit 1 ``fail_hold``
+       (1 drops the update of a failing block that is not frozen;
+       Adaptation, Update rule)
+     - [1:0]
      - 0
 
 A write belongs to the next block. At each ``w_sob`` the values written since
 the previous ``w_sob`` replace the adaptive state (taps and ``p``) and the
 settings, and every unit takes the new values when that block's first sample
 reaches it. Each block keeps its own copy of the settings (step sizes,
-thresholds, ``p``, freeze) until its status counters are complete.
+thresholds, ``p``, freeze) until its status counters are complete, and its
+own copy of ``fail_hold``, taken at its ``w_sob`` as ``freeze`` is, until
+its update is applied or dropped.
 
 Every written register, and a change of ``freeze``, is a configuration change.
+A write to register 46 is one whatever bits it changes, ``fail_hold`` alone
+or none.
 At a ``w_sob`` that takes a configuration change, every update of a block that
 started before it and has not been used yet is dropped.
 
@@ -528,11 +536,21 @@ Update rule
    review AR-4). Written values
    taken at block k+4's own ``w_sob`` replace the updated ones.
 
-   When block k's ``fail`` (Status counters) is 1, the update of block k
-   is computed and never applied: neither ``U_j`` nor ``V_p`` of block k
+   When block k was not frozen, block k's ``fail`` (Status counters) is 1
+   and block k's copy of ``fail_hold`` is 1, the update of block k is
+   computed and never applied: neither ``U_j`` nor ``V_p`` of block k
    reaches ``bank_j`` or ``p``, so ``bank_j`` and ``p`` are those that a
    frozen block k would leave. A failing block drops its own update only;
-   the updates of the other blocks follow the rules above.
+   the updates of the other blocks follow the rules above. When block k's
+   copy of ``fail_hold`` is 0, its reset value, block k's ``fail`` does not
+   touch its update, which follows the rules above as in release 1.1. A
+   frozen block computes no update whatever its copy of ``fail_hold``, also
+   when register 46 is written as 3 (``freeze`` and ``fail_hold`` both 1)
+   and the block fails: ``fail_hold`` acts only on blocks that were not
+   frozen. A write of ``fail_hold`` taken after block k's ``w_sob`` and
+   before block k+3 completes does not change block k's copy; as a
+   configuration change it drops block k's update. ``fail`` and
+   ``fail_run`` (East output) are the same for both values, frozen or not.
 
 Status counters
    For each block, with its own ``err_threshold``, ``err_limit`` and
