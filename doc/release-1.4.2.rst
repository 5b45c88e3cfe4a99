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

Release 1.4.2 is commit ``a531b1e``. Run ``release-1.4.2``
(``runs/release-1.4.2.rst``) built every database from a clean clone of
``7f74965`` and read **SIGNOFF PASS** for the frozen design (28 checks), ECO
1 (29) and ECO 2 (29). ECO 3's sign-off there failed on its configuration,
which named ECO 2's final database as its ``[frozen]`` start; ``a531b1e``
gives ECO 3 ECO 2's ``[frozen]`` and goals and changes no other input, and
on the same databases ECO 3 reads **SIGNOFF PASS** (29 checks). ``make -j2
handoff`` at ``a531b1e`` passes every check: its LEF equals the interface
record, and each SDC file gives all 11,315 registers a rising clock.

Figures of ECO 3's sign-off: setup +123.1 ps at SS, hold +5.1 ps at FF,
42.61 mW at TT, IR drop 0.564%, 160 nets rerouted against ECO 1's final
database, 0 cells added, removed, moved or resized. The clock report on ECO
2's final database passes at SS, TT and FF: latest sinks 327.7, 373.4,
345.9 ps and skew 52.0, 61.7, 52.2 ps at SS, crossing pairs -36.4 to +58.1
ps.
