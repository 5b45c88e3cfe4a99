Release run 1.4.1: make signoff on a clean checkout of commit bb55089
====================================================================

Run ``release-1.4.1`` built release 1.4.1 from the committed files of
commit ``bb55089`` with one ``make signoff``: the frozen design with its
spare cells from synthesis to its recorded sign-off run, ECO 1's stage on
that database to its recorded sign-off run and reports, then ECO 2's
metal-only stage on ECO 1's final database to its recorded sign-off run and
reports.

- A clean clone of ``main`` at ``bb55089`` in ``/work/rel141_src``,
  ``build/`` a link to an empty folder under ``/var/cache``, and ``make
  signoff`` in it from 16:09 UTC on 2026-12-23. Thread counts as pinned: the
  flow on 8, routing and the routed ECO on 12, sign-off on 15, the ECO
  stages on 4 with their routing on 8. Until 17:47 two other flows ran
  beside it (runs ``equiv-spares`` and ``release-1.2-rebuild``; load average
  up to 33 on 15 cores), so its times are long. No file of the checkout
  changed during the run but ``runs/signoff.csv``, which ``--record``
  writes.
- Milestones: the final database at 18:45 (after three rounds of the routed
  hold ECO), the frozen design's sign-off verdict at 19:53, ECO 1's at
  21:16.

Frozen design
-------------

**SIGNOFF PASS** anthem_mlse, 28 checks pass; not applicable: frozen,
antenna, rebuilt, levels, faults, record
(``runs/reports/release141_frozen_signoff.txt``).

- ``equiv``: 6 of 6 items, every register proved, the 111 spare flops paired
  by name with ``1_3_synth_spares.v`` (1,983 spare cells added by ``make
  synth_spares``), 292 s. Run ``release-1.4`` left 47 undecided.
- Every figure that ``--record`` writes to ``runs/signoff.csv`` for
  anthem_mlse equals run ``release-1.4``'s but ``synth_cells``: 79,066, the
  77,083 synthesized cells and the 1,983 spare cells that ``files.synth`` now
  holds. Setup at SS, TT, FF +122.5, +209.1, +257.3 ps (shift +4,604.5 ps at
  SS); hold +30.8, +15.7, +5.0 ps in both modes; power 42.603 mW at TT; IR
  drop 0.564%; 379,301 um of signal wire.
- Spare report at SS, TT and FF (``make spare_report``, design review SP-4):
  PASS for 111 spare flops; clock arrivals ``clk_core`` SS 284.8 to 320.3,
  TT 225.6 to 258.0, FF 195.0 to 226.0 ps; ``clk_div2`` SS 311.8 to 365.3,
  TT 246.3 to 294.3, FF 210.9 to 258.0 ps; ``clk_div4`` SS 296.3 to 308.3,
  TT 235.6 to 246.9, FF 203.8 to 215.4 ps (``runs/release-1.4.1/spare_arrivals.txt``).
- The cell-count measure fails, as listed in ``signoff/pending``.

ECO 1
-----

**SIGNOFF PASS** anthem_mlse_eco1, 29 checks pass; not applicable: antenna,
rebuilt, levels, faults, record (``runs/reports/release141_eco1_signoff.txt``).

- ``equiv``: 6 of 6 items, 467 s, with ECO 1's synthesis and the same 1,983
  spare cells in ``files.synth`` (``make eco_synth_spares``). Run
  ``release-1.4`` left 43 spare flops undecided.
- ``frozen`` 7 of 7 and ``goals`` 9 of 9 items pass.
- The stage's routed repair found two endpoints under its 5 ps margin at FF
  in round 1 (``u_lms/slot_vp[2]/D`` +4.64 ps in func mode,
  ``u_lms/slot_update_even[100]/SI`` +4.92 ps in shift mode), added 2 hold
  buffers and routed 4 nets again; round 2 found none. Release 1.4's record
  does not give its repair rounds, so whether run ``release-1.4`` took the
  same two was not read.
- Every figure that ``--record`` writes for anthem_mlse_eco1 equals run
  ``release-1.4``'s but ``synth_cells``: 78,937, ECO 1's 76,954 and the
  1,983 spares.

ECO 2
-----

At 21:45 UTC ECO 1's reports (``eco_timing``) were still running and ECO
2's stage (``make eco2_signoff``) had not started. The session's time ran
out before it, and the session's stop ends the run, so this run gives no ECO 2 verdict and
no hand-off from ECO 2's database. Run ``release-1.4``'s ECO 2 verdict
(SIGNOFF OPEN, ``equiv`` alone, 43 spare flops) stands as the last one
read.
