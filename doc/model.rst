ANTHEM-MLSE reference model
===========================

The reference model is a bit-true Python description of ``anthem_mlse``. It
takes the west-port words of a run, one per core cycle, and returns the east
outputs that the engine must produce in every cycle, with a compare mask. It
follows the text of the ANTHEM-MLSE specification: every rounding,
saturation and wrap, the framing rules, the configuration packets, the update
rule and the east schedule. The testbench compares the RTL with the files
that the model writes.

The model needs Python 3.11 with numpy. The tests need pytest.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``model/anthem_datapath.py``
     - FFE, post-filter, target and branch metrics, add-compare-select with
       18-bit modulo metrics, traceback, ``e_z`` and ``e_y``, FFE gradient,
       sign-sign post-filter sum, status counters and the status record
   * - ``model/anthem_model.py``
     - the engine: reset and port ready, framing, packets, configuration taken
       at ``w_sob``, per-block settings, the update rule, the east schedule,
       and the vector file writers
   * - ``model/anthem_traffic.py``
     - PAM4 symbol streams through a channel, distributor block cutting and a
       builder for west-port traffic

``simulate(stimulus)`` in ``anthem_model.py`` runs a list of stimulus words
(the format of the verification plan, section Vector files) and returns the
expected east words and the engine. ``engine.blocks`` holds every complete
block with its settings, decisions, counters, update and record.
``engine.aborts`` holds every aborted attempt with its fault.

The model raises ``InvariantError`` when a value leaves the width that the
specification gives it: ``y`` (9 bits), ``r`` (12 bits), ``E`` (13 bits
unsigned), ``BM`` (16 bits), ``e_z`` (9 bits), the status counters (9 bits),
and the path-metric spread (below 2^17). It also checks that the candidates
compared in each ACS row lie within 2^17 of each other, so the modulo order
equals the true order.

Running the tests
-----------------

Run the tests from the repository root:

.. code-block:: sh

   python3 -m pytest -q model

The run of 2026-12-20 passed 101 tests in 11.0 s on one thread.

.. list-table::
   :header-rows: 1

   * - File
     - What it covers
   * - ``model/test_datapath.py``
     - DR-3: noiseless random, de Bruijn (all 64 three-symbol patterns),
       constant +3 and -3, and double-staircase sequences decode without
       error at steps 16 to 239 for p from -96 to 127. The same sequences
       fail without the energy term. DR-10: the FFE error steps are
       16 + C to 239 - C in steps of 4 and their windows lie inside steps 16
       to 239 for every odd N from 23 to 39, and the post-filter sum starts
       at step 18. Rounding, saturation, the compare tree and its ties,
       traceback, record packing.
   * - ``model/test_engine.py``
     - gap, early ``w_sob``, missing ``w_sob`` runs, packet inside a block,
       aborts back to back, the saturating framing-error count and the
       record that reports it, port ready at r + 24, the east schedule,
       reset masking, packet format, the update rule (used from block k+4,
       dropped by a change, replaced by a write at block k+4, not computed
       when frozen), ``p`` and the target under coloured noise, and settings
       per block.
   * - ``model/test_vectors.py``
     - the files in ``tests/cases/`` equal a fresh run of the generator, and
       their formats and ``e_sob`` timing are as the verification plan
       states.

Every check that compares against a value is also run once on a wrong input
(a swapped record packing, a wrong delay, a wrong threshold, an edited
vector file) and must fail there.

Generating the vectors
----------------------

``tests/gen_cases.py`` writes one stimulus and one expected file for each run
of the verification plan into ``tests/cases/``. It uses fixed seeds, so it
writes the same files every time.

.. code-block:: sh

   python3 tests/gen_cases.py                 # every run
   python3 tests/gen_cases.py framing reset   # some runs
   python3 tests/gen_cases.py --out /tmp/cases

The channel runs send PAM4 symbols through a response of (0.08, 0.85, 0.30,
0.08) with the main cursor second, add Gaussian noise and quantize to 6 bits
at 8 per level unit. Block b carries stream samples 448b to 448b + 255 and
then 448b + 224 to 448b + 479. A packet before the first block writes
least-squares FFE taps for this channel, except where a run says otherwise.

The generator prints a summary for each run. The figures below are from the
run of 2026-12-20 (``python3 tests/gen_cases.py``, 7.5 s); the rows of
``spacing``, ``config_inflight``, ``framing``, ``reset`` and ``test_mode``
are from the generator run that writes the mid-traffic reset cases
(``python3 tests/gen_cases.py reset spacing test_mode config_inflight
framing workload``). Decision errors are counted against the transmitted
symbols over the complete blocks that the run intends; complete blocks
include those cut by a reset after their last sample.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Complete blocks
     - Aborted
     - Decision errors
     - Other figures
   * - ``workload``
     - 6,354
     - 10
     - 0
     - 0 of 4,480
     - back to back
   * - ``spacing``
     - 11,654
     - 15
     - 0
     - 0 of 6,272
     - ``w_sob`` on divider phases 0, 1, 2 and 3; resets of 6, 5 and 12
       cycles in traffic
   * - ``config_inflight``
     - 10,705
     - 18
     - 1
     - 6 of 8,064
     - updates: 4 applied, 9 dropped, 2 frozen, 3 pending at the end; a
       reset of 12 cycles in mid-block first
   * - ``framing``
     - 10,909
     - 11
     - 10
     - 0 of 4,480
     - framing errors per record 0, 2, 1, 3, 3, 2, 2, 15, 1, 0, 0; resets
       of 6 and 5 cycles in traffic
   * - ``reset``
     - 11,638
     - 14
     - 0
     - 0 of 5,824
     - resets of 8, 100, 1, 2, 3 and 4 cycles; blocks on all four phases;
       blocks k+4 directly after block k+3 at phases 2 and 1
   * - ``test_mode``
     - 11,067
     - 11
     - 0
     - 0 of 3,584
     - the spacing traffic, four blocks; resets of 5, 12, 6, 5 and 6 cycles
       in traffic
   * - ``lms_converge``
     - 9,940
     - 17
     - 0
     - 457 of 7,616
     - ``err_count`` 60 in block 0, 0 from block 9; errors 0 from block 13
   * - ``fail_flag``
     - 6,883
     - 11
     - 0
     - 1,137 of 4,928
     - ``fail`` 1 in blocks 0 to 3, 0 after the threshold write, 1 with
       ``occ_min`` = 120 (blocks 7 and 8)
   * - ``whitening``
     - 9,428
     - 16
     - 0
     - 1 of 7,168
     - ``p`` 0 to -72 in steps of 6 from block 4
   * - ``noiseless``
     - 7,364
     - 12
     - 0
     - 0 of 5,376
     - p from -96 to 127, random, de Bruijn, constant and staircase blocks

The ten runs take 78,535 cycles together. ``fail_flag`` uses frozen taps with
40 % excess gain, so its decisions are poor by design. ``lms_converge``
starts from taps with 35 % excess gain and ``mu_ffe`` = 4.

Choices where the specification is open
---------------------------------------

The model makes these choices. The RTL must make the same ones.

* A missing ``w_sob`` run is a run of consecutive cycles that carry samples
  without ``w_sob`` outside a block. A cycle with ``w_valid = 0`` or a packet
  word ends the run, so the next such sample counts again.
* Every write to an address in the register table is a configuration change,
  even when it writes the value the register already holds. A write to any
  other address is not a change.
* Writes are taken at every ``w_sob``, also at one whose attempt is aborted
  later. A change taken there drops the pending updates.
* An update is used when it is applied, at the completion of block k+3. A
  change taken at block k+4's own ``w_sob`` does not drop it; the written
  registers replace their updated values and the others keep them.
* The record of the first complete block after a reset has bit 5 at 0 and
  every field of block k-1 (bits 63 to 18 and 13 to 6) at 0.
* A reset that starts in cycle c leaves cycles c to c + 3 uncompared, and
  the outputs are compared with 0 from c + 4 however long ``rst_n`` stays low
  (specification, Reset). Before the mid-traffic reset cases were added, the
  model left c to c + L + 2 uncompared for a reset of L cycles. The model
  ignores every word and compares nothing before the first cycle with
  ``rst_n`` low.
* The expected file has one line for each stimulus line. The line that goes
  with the end word is 0 and is never compared.

Known limit of the function
---------------------------

The target has a 1 + D factor, and each sub-block starts from 16 equal path
metrics after a zero-padded FFE. A sub-block whose symbols are all +1 or all
-1 then has an alternating twin (a + 2(-1)^n stays within the levels) with
equal metrics from step 1 on. The model may decode such a block as the
twin, every decision wrong: for p from -96 to 96 a constant -1 block decodes
right at 21 values of p and as the twin at the other 172, a constant +1
block right at 19 and as the twin at 174, the same at 23 and 39 taps
(``runs/reports/constant_level_decoding.txt`` lists them, written by
``scripts/constant_level_decoding.py``). A constant +1 block is also the
twin at p = 127. At p = 0 the metrics tie exactly and the traceback's tie
rule picks the twin. At p = -128 the target is 1 - D^2 and a constant +3
block fails as well; from p = -127 to -117 constant +3 and -3 blocks fail at
some p too. Any sequence that holds +3 or -3 on both even and odd steps has
no twin. The DR-3 tests and the ``noiseless`` run therefore use patterns
that hold every level on both parities, and
``test_inner_constant_level_decodes_as_its_alternating_twin`` records the
limit.

``FFE_TAPS`` is 23 in the model and in the generator. A different tap count
needs the constant in ``model/anthem_model.py`` changed and the vectors
written again.
