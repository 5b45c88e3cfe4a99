ANTHEM-MLSE release 1.4.2
=========================

Release 1.4.2 is release 1.4.1's layout with two RTL mends (ECO 3) and two
mends of how the block is judged and handed off. The flow stages that build
the layout, ECO 1 and ECO 2 are release 1.4.1's.

- ECO 3, error ring (microarchitecture, ECO 3). ``anthem_lms_front`` holds
  floor(C/4) + 1 gradient errors, rounded up to a power of two of at least
  4, at every ``FFE_TAPS`` from 23 to 39; at 33 to 39 taps the ring has 8
  entries. Runs ``taps39`` and ``taps33`` give the model's outputs at those
  tap counts.
- ECO 3, assertions in scan shift. Every unit's assertions are held from
  ``test_mode`` 1 to the first reset after it returns to 0 (simulation-only
  code). Run ``scan_shift`` shifts with the assertions on, then resets and
  checks a block.
- At 23 taps ECO 3's synthesized netlist equals ECO 2's byte for byte, so
  the layout is ECO 2's final database as it stands, judged against ECO 3's
  RTL (``signoff/anthem_mlse_eco3.toml``).
- Clock report. ``flow/clock_report.tcl`` fails on a miss of insertion, skew
  within a clock or skew at a crossing register pair, at SS, TT and FF;
  ``make signoff`` and each ECO stage stop on it.
- Shift-mode SDC of the hand-off. The shift files set the clock gates'
  ``SE`` pins unknown ahead of the case on ``scan_en``, so every scan flop
  has a rising clock stand-alone; the hand-off's SDC check fails on a
  register without one (integration notes, Shift-mode constraints).

Interface
---------

This release states no interface difference: its hand-off LEF must equal
the record.

Run
---

Run ``release-1.4.2`` (``runs/release-1.4.2.rst``).
