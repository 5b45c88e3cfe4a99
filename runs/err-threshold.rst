Run err-threshold: err_count and fail against err_threshold on noisy blocks
===========================================================================

The question: at which ``err_threshold`` do ``err_count`` and ``fail``
flag a channel that fails by noise, with the reset values otherwise? The
specification (Status counters) counts a step when ``|e_z(n)| >
err_threshold``, with ``e_z`` measured against the engine's own decisions;
adjacent level sums are 32 apart in z.

What ran
--------

``python3 scripts/err_threshold_table.py --seed 36 --out
runs/reports/err_threshold_table.txt`` (2 s, one thread, Python 3.11.7,
numpy 2.4.6) on the model of ``8b1e982``; the branch changes no model
file. Each block is 512 random PAM4 symbols a, sent as x = 8a plus Gaussian
noise of sigma 2 to 8 (in sample units, 8 per level unit), rounded and
clamped to 6 bits. The model's per-block function (``process_block``)
decodes it with the reset values: reset taps at ``FFE_TAPS`` 23, ``p`` 0,
``err_limit`` 64, ``occ_min`` 32. ``status_counters`` then counts the same
decisions at thresholds 24, 16, 12 and 8. Eight blocks per sigma, seed 36.
The same script on the model of the ECO 2 copy (``eco/copy.sh`` with
ECO 1's and ECO 2's patches) printed the same table.
``tests/test_err_threshold_table.py`` compares the table with a fresh run,
and fails on a copy with one figure changed and on a missing file.

Not run: the RTL on these blocks. The bench compares the RTL's status
records with the model's on every run of the verification plan.

Results
-------

Symbol error rate (SER) over the 3,584 decisions of the eight blocks;
``err_count`` is the mean of the eight blocks; fail is the number of the
eight blocks with ``fail`` 1.

.. list-table::
   :header-rows: 1

   * - Noise sigma
     - SER
     - ``err_count`` at 24 / 16 / 12 / 8
     - Blocks failing at 24 / 16 / 12 / 8
   * - 2
     - 0.003
     - 0.0 / 0.6 / 7.9 / 43.8
     - 0 / 0 / 0 / 0
   * - 2.5
     - 0.016
     - 0.0 / 4.1 / 30.6 / 96.9
     - 0 / 0 / 0 / 8
   * - 3
     - 0.031
     - 0.1 / 11.2 / 48.5 / 126.1
     - 0 / 0 / 0 / 8
   * - 3.25
     - 0.073
     - 0.2 / 13.9 / 57.6 / 134.4
     - 0 / 0 / 1 / 8
   * - 3.5
     - 0.077
     - 0.5 / 19.5 / 69.0 / 159.4
     - 0 / 0 / 5 / 8
   * - 3.75
     - 0.098
     - 0.1 / 18.8 / 74.5 / 165.2
     - 0 / 0 / 7 / 8
   * - 4
     - 0.124
     - 0.6 / 25.8 / 81.8 / 175.5
     - 0 / 0 / 8 / 8
   * - 6
     - 0.237
     - 3.1 / 38.5 / 105.4 / 205.2
     - 0 / 0 / 8 / 8
   * - 8
     - 0.310
     - 6.9 / 48.4 / 111.4 / 196.9
     - 0 / 0 / 8 / 8

The lowest ``occ_d`` of any block is 83, so ``occ_min`` 32 fails no block.
At 24 and at 16 no block fails up to a SER of 0.31. At 8 every block
fails from a SER of 0.016. At 12 the first block fails at a SER of 0.073,
and every block from 0.124. The specification (Configuration packets,
``err_threshold``) and the integration notes (Acquisition with
``fail_hold``) therefore give 12.

Eight blocks a point is a small sample. The same script with ``--seed 1``
and ``--seed 2`` (printed, not stored): at 12 the first failing blocks
came at a SER of 0.073 and 0.068, and at SERs from 0.088 to 0.118 7 or 8
of the 8 blocks failed; at sigma 8 (SER 0.302 and 0.298) no block failed
at 24 and every block at 12; at 8, 7 and 8 of the 8 blocks failed at a
SER of 0.011.
