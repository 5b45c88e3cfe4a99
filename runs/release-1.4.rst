Release run 1.4: make signoff on a clean checkout of commit c6d0a47
====================================================================

Run ``release-1.4`` built releases 1.3 and 1.4 from the committed files of
commit ``c6d0a47`` with one ``make signoff``: the frozen design with its
spare cells from synthesis to its recorded sign-off run, ECO 1's stage on
that database to its recorded sign-off run and reports, then ECO 2's
metal-only stage on ECO 1's final database to its recorded sign-off run and
reports (run ``eco2``, ``runs/eco2.rst``). Release 1.3's figures
(``doc/release-1.3.rst``) are its frozen and ECO 1 part, release 1.4's
(``doc/release-1.4.rst``) its ECO 2 part.

- A clean clone of ``main`` at ``c6d0a47`` in a folder beside the lock
  folder, ``build/`` a link to an empty folder under ``/var/cache``, and
  ``make signoff`` in it from 07:29 UTC on 2026-12-23 to 10:46 (196 min 20 s). For its first
  50 minutes a CI rehearsal ran beside it at ``nice 19``, and sessions of up
  to 8 threads ran beside it for most of the run. No file of the checkout
  changed during the run but ``runs/signoff.csv``, which ``--record``
  writes.
- Milestones: the frozen design's sign-off verdict at 08:55, ECO 1's at
  09:31, ECO 2's at 10:24. Thread counts: the flow on 8, routing and the
  routed ECO on 12, sign-off on 15, the ECO stages on 4 with their routing
  on 8.
- Hand-off: ``make -j2 handoff`` in the same checkout from ECO 2's database
  (release 1.4), and with ``HANDOFF_RESULTS=build/eco1/final`` from ECO 1's
  (release 1.3; 207 s).

Results
-------

- Frozen design: **SIGNOFF OPEN** anthem_mlse, 27 checks pass, equiv open
  on 47 spare flops (``runs/reports/release14_frozen_signoff.txt``).
- ECO 1: **SIGNOFF OPEN** anthem_mlse_eco1, 28 checks pass, equiv open on
  43 spare flops (``runs/reports/release14_eco1_signoff.txt``).
- ECO 2: **SIGNOFF OPEN** anthem_mlse_eco2, 28 checks pass, equiv open on
  43 spare flops (``runs/reports/release14_eco2_signoff.txt``).
- The open items are the ``tool:`` row ``anthem_mlse*:equiv:registers`` of
  ``signoff/pending``; every other check passes in each configuration.
- The project's reports: clock reports at SS, TT and FF, scan flush through
  every chain (0 errors) and the four-state reset runs pass on all three
  final databases; the spare report passes on the frozen one.
- ``make signoff`` ends with the project's cell-count measure's error after
  the sign-off runs (``signoff/pending``, ``cell_count``).
- The recorded figures are the rows of ``runs/signoff.csv``.
