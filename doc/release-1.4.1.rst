ANTHEM-MLSE release 1.4.1
=========================

Release 1.4.1 is release 1.4's design and layout with three changes in how
the block is judged and handed off. The RTL, the flow stages that build the
layout, ECO 1 and ECO 2 are release 1.4's.

- Equivalence of the spare flops. Sign-off's ``equiv`` reads the
  synthesized netlist with the spare cells added under their layout names
  (``make synth_spares``; microarchitecture, Equivalence of the spare flops
  (release 1.4.1)). Release 1.4 left 47 free spare flops undecided.
- Interface record. The hand-off LEF is compared with the block's interface
  record, ``doc/interface/anthem_mlse.lef``, and the hand-off fails on a
  difference that these notes do not state (integration notes, Hand-off
  checks).
- Review items of release 1.4: the spare report gives each spare flop's
  clock arrival at SS, TT and FF (SP-4); ECO 2's stage proves its spare
  flops' next states by SAT (E2R-6), reports the nets that gain pins and
  the setup through them (E2R-9), the spares left near the changed
  registers (E2R-10), and the tied-off gates, and its edit fails on a net
  with loads and no driver (E2R-11).

Interface
---------

This release states no interface difference: its hand-off LEF must equal
the record.

Run
---

Run ``release-1.4.1`` (``runs/release-1.4.1.rst``): one ``make signoff`` on
a clean clone of ``bb55089`` from 16:09 UTC on 2026-12-23.

- Frozen design: **SIGNOFF PASS** anthem_mlse, 28 checks pass. ``equiv``
  proves every register, the 111 spare flops paired by name. Every figure
  that the run records equals run ``release-1.4``'s but ``synth_cells``
  (79,066: 77,083 synthesized cells and the 1,983 spare cells now in
  ``files.synth``).
- ECO 1: **SIGNOFF PASS** anthem_mlse_eco1, 29 checks pass; ``equiv``
  proves every register with the spare cells in ``files.synth``. Its
  recorded figures equal run ``release-1.4``'s but ``synth_cells``
  (78,937).
- ECO 2: see the run record.
- The cell-count measure fails, as listed in ``signoff/pending``.
- The interface check: the frozen final database's LEF, written by the
  hand-off's LEF rule in run ``equiv-spares``, equals the record byte for
  byte.
