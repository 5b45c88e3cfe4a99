Run release-1.2-rebuild: release 1.2 built again from its commit
================================================================

``make signoff`` on a clean clone of ``60ca7ac`` (release 1.2), ``build/``
on an empty folder, at the commit's pinned thread counts and ``nice 5``,
beside run ``equiv-spares``' flow and run ``release-1.4.1``
(14:37 to 17:29 UTC, 2 h 52 min; load average up to 33 on 15 cores).

- Synthesis to the final database: built. ``make finish`` and its routed
  hold ECO ran through, the same stages as run ``release-1.2``.
- ``make early`` then failed on sign-off's ``lock`` check: "1 of 49 locked
  files are missing or changed: tb/anthem_reset_x_tb.sv". The locked limits
  and files moved after release 1.2, and that commit's four-state reset
  bench is older than the lock. ``make signoff`` stops there, so the
  recorded sign-off runs, ECO 1's stage and its hand-off were not run.
  Release 1.2 builds its frozen database from its commit; its sign-off does
  not pass against today's lock.
- Hand-off LEF: at ``6f1b954`` (the hand-off fix of release 1.2), ``make
  build/handoff_base/anthem_mlse.lef`` with ``HANDOFF_RESULTS`` on the
  rebuilt frozen final database wrote a LEF of 14,574 bytes, sha256
  ``a2afbb0cd4d7d613642c141366074d7eb7fe2404e9296669ba064683eb2090a8``:
  release 1.1's and release 1.2's (``runs/reports/release12_hashes.txt``;
  release 1.2 handed off ECO 1's database with the same LEF). ``make -j2
  handoff`` at ``6f1b954`` stopped at once on the missing sign-off report
  of ECO 1.
- Against the interface record (release 1.4's LEF): the same size, origin
  and 37 pins with the same order and shapes; the obstructions of 13 layers
  differ in their vertical extent (integration notes, Hand-off checks;
  ``runs/reports/lef_release12_vs_record.txt``).
