Release run 1.2: make signoff on a clean checkout of commit 60ca7ac
====================================================================

Run ``release-1.2`` built release 1.2 from the committed files of commit
``60ca7ac`` with one ``make signoff``: the frozen design from synthesis to
its recorded sign-off run, then ECO 1's stage on that run's final database
to the ECO's recorded sign-off run and the project's reports on it (run
``eco1``, ``runs/eco1.rst``). It is the run of every release 1.2 figure in
``doc/release-1.2.rst`` (the README of release 1.2 gave them too).

- A clean clone of ``main`` at ``60ca7ac`` in a folder beside the lock
  folder, with ``build/`` a link to an empty folder under ``/var/cache``,
  and ``make signoff`` in it from 23:40 UTC on 2026-12-22. Another session
  of up to 8 threads ran beside it for the first 20 minutes. No file of the
  checkout changed during the run.
- Wall time to the ECO's sign-off verdict 2 h 7 min (23:40 to 01:47 UTC): the frozen design's final database at 00:52, its sign-off report at 01:17, the ECO's GDS at 01:33 and its sign-off report at 01:47; the ECO's reports (clock, scan flush, four-state, slack before and after, leaf) followed. Thread counts: the flow on 8 threads, routing and the
  routed ECO's repair on 12, sign-off on 15; the ECO stage on 4, its
  routing on 8, sign-off of the ECO on 15.

Results
-------

- ``make finish``: final DEF sha256 ``2b6d0b53...``, equal to release 1.1's
  and release 1.1.1's. ``signoff run signoff/anthem_mlse.toml -j 15
  --record``: **SIGNOFF PASS** anthem_mlse, 28 checks pass, ``lock`` 2 of 2
  (the clone lay beside the lock folder); its 14 figures equal the committed
  ``anthem_mlse`` rows of ``runs/signoff.csv``
  (``runs/reports/release12_frozen_signoff.txt``).
- ``make eco_signoff`` (run ``eco1``, ``runs/eco1.rst``): the stage on that
  database, then ``signoff run signoff/anthem_mlse_eco1.toml -j 15
  --record``: **SIGNOFF PASS** anthem_mlse_eco1, 29 checks pass; not
  applicable: antenna, rebuilt, levels, faults, record
  (``runs/reports/release12_eco1_signoff.txt``). The record check wrote 14
  ``anthem_mlse_eco1`` rows into ``runs/signoff.csv``, which are committed.
- The ECO's reports: ``make eco_clock_report`` (SS, TT, FF), ``make
  eco_scan_flush`` (8 chains, 0 errors), ``make eco_reset_x`` (func and
  shift pass), ``make eco_timing`` and ``make eco_leaf_report``.
- ``make signoff`` exits 1 on the project's cell-count measure after both
  sign-off runs (``signoff/pending``, ``cell_count``), as in release 1.1.
- ``make -j2 handoff`` in the same checkout, brought to ``6f1b954``:
  209 s, every hand-off check passes (pins 8 of 8, SDC, parasitics, both models); the LEF equals release 1.1.1's by sha256 (``runs/reports/release12_handoff.txt``).

Hashes of the ECO's signed-off files (sha256), taken after the sign-off run
and again after the hand-off, are in ``runs/reports/release12_hashes.txt``.

