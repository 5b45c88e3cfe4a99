ANTHEM-MLSE verification plan
=============================

The testbench ``tb/anthem_tb.sv`` drives ``anthem_mlse`` from stimulus files
and compares every east output cycle with the expected file that the reference
model wrote. The files are made by ``tests/gen_cases.py`` and committed in
``tests/cases/``.

Vector files
------------

A run named ``NAME`` reads two files, one word per core cycle.

``tests/cases/NAME.stim.hex`` holds three hex digits a line:

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 11
     - end of the run (the line carries no other bit)
   * - 10
     - ``rst_n``
   * - 9
     - ``w_valid``
   * - 8
     - ``w_sob``
   * - 7
     - ``w_cfg``
   * - 6
     - 0
   * - 5:0
     - ``w_data``

``tests/cases/NAME.exp.hex`` holds two hex digits a line:

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 7
     - compare this cycle (0: the outputs are not compared)
   * - 6:5
     - 0
   * - 4
     - ``e_valid``
   * - 3
     - ``e_sob``
   * - 2
     - ``e_stat``
   * - 1:0
     - ``e_dec``

Cycle c is the time between rising clock edges c and c+1. The testbench
applies stimulus word c at the falling edge inside cycle c, so the engine
samples it on edge c+1, and compares the outputs with expected word c at the
same falling edge. A sample with ``w_sob`` in cycle t yields ``e_sob`` in cycle
``t + LAT_FIRST``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``test=workload``
     - ten blocks back to back on a channel case with adaptation on; prints
       ``FIGURE samples_per_kcycle`` and ``FIGURE latency_cycles``
   * - ``test=spacing``
     - 61/62-cycle gaps, packets of odd lengths, ``w_sob`` on all four divider
       phases; latency equal to the workload's (DR-1)
   * - ``test=config_inflight``
     - tap and target writes between back-to-back blocks while updates are in
       flight, freeze on and off (DR-2, DR-9)
   * - ``test=framing``
     - gap, early ``w_sob``, missing ``w_sob``, packet inside a block, aborts
       back to back; error counts in the right record (DR-8)
   * - ``test=reset``
     - reset at each divider phase and in mid-block, a block in the first
       accepted cycle after reset; latency repeats, outputs 0 (DR-6)
   * - ``test=test_mode``
     - the same traffic clocked from ``tck`` with ``test_mode = 1``
   * - ``test=lms_converge``
     - wrong starting taps on a channel case; the error count falls
   * - ``test=fail_flag``
     - a channel that raises the failing-channel flag, and thresholds that
       clear it
   * - ``test=whitening``
     - coloured noise moves ``p`` and the decoders' target with it
   * - ``test=noiseless``
     - noiseless sequences decode without error for every three-symbol
       pattern and several values of ``p`` (DR-3)
   * - ``test=saturation``
     - a weak channel drives the centre tap bank to its positive limit of
       32767; the same channel delayed by 7 symbols drives bank 4 there, and
       at full gain pulls it back in steps of 2047 (``mu_ffe = 0``), so a
       wrong limit value moves tap 4 (120, not 119)
   * - ``test=twins``
     - noiseless sub-blocks whose even symbols avoid -3 and odd symbols avoid
       +3, at ``p`` from 64 to 127: each has a twin, 2 lower on even steps and
       2 higher on odd ones, with the same branch metrics at every ``p``, so
       the decisions show the state at which the traceback starts and the
       first survivor word it reads

The testbench fails on any compared cycle that differs, on an ``e_sob`` that
does not come exactly ``LAT_FIRST`` cycles after a ``w_sob``, and on its
watchdog.

Coverage
--------

Run ``signoff run signoff/anthem_mlse.toml --only coverage`` (at the
commit that adds this section, 23 s): 1,261 of 1,278 lines (98.7%) and
454 of 462 branches (98.3%) are reached by the twelve runs, against 90%. The
tool lists its misses in ``coverage/uncovered.txt`` of its output folder.
The eight branches that no run reaches, and why:

.. list-table::
   :header-rows: 1

   * - Place
     - Branch
     - Why no run reaches it
   * - ``anthem_frm`` line 118
     - framing count saturates on an abort
     - needs the framing count and the aborted block's own count to sum
       past 15; ``test=framing`` aborts blocks at counts of a few errors
   * - ``anthem_lms`` line 254
     - ``p`` saturates at +127
     - needs ``p`` within one update of +127 and an update that pushes it
       up; ``test=whitening`` moves ``p`` from 0 to -72 only
   * - ``anthem_lms`` line 256
     - ``p`` saturates at -128
     - as above, at -128
   * - ``anthem_lms`` line 270
     - a bank saturates at -32768
     - ``test=saturation`` drives bank 4 to +32767 only
   * - ``anthem_pf`` line 171, else
     - a kept tail token meets a held head
     - needs two queued tokens held over one cycle; the runs never hold
       more than one
   * - ``anthem_pf`` line 183, both arms
     - a new token meets a full or half-full queue
     - as above: no run queues a token behind two held ones
   * - ``anthem_pf`` line 195, else
     - a pair meets a full queue (``queue_overflow``)
     - the queue is sized so that it never fills; the branch raises
       ``queue_overflow``, which an assertion in ``anthem_pf`` checks on
       every cycle of every run

The five points that the tool leaves out lie in constant functions or in
code that parameters switch off. No run was written for these branches.

Layout netlists
---------------

Run ``full-pass`` (``runs/full-pass.rst``):

* Gate-level simulation (sign-off ``gatesim``): the bench's twelve runs pass
  on the synthesized and on the final netlist, from three random starts and
  from all ones (24 of 24 items).
* Scan flush (``make scan_flush_final``, ``scripts/scan_flush.sh``): the
  eight chains of the final netlist return a 256-bit pattern each, 0 errors.
  The same flush on a copy with the scan inputs of two flops swapped
  (``tests/scan/swap_scan_inputs.py``) fails with 536 errors, so the flush
  detects a broken chain.
* Equivalence (sign-off ``equiv``): the final netlist is proved equal to the
  synthesized one with ``scan_en`` at 0.
