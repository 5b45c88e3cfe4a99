ANTHEM-MLSE release 1.4
=======================

Release 1.4 is commit ``c6d0a47`` on ``main``, the commit of release 1.3
too: release 1.3's ECO 1 database with ECO 2, a metal-only change built from
the spare cells that release 1.3 placed. The repository holds no tag.

- E3. Bit 1 of control register 46 is ``fail_hold``, reset value 0. Each
  block keeps its own copy, taken at its ``w_sob`` as ``freeze`` is. Block
  k's update is dropped for its ``fail`` (E1) only when block k's copy is 1.
  With 0 the update rule is release 1.1's. E2 (``fail_run``) is the same
  for both values. A write to register 46 is a configuration change.

Ports, latency (1,088 core cycles), throughput and every other field and
rule stay as in release 1.3. The change is four patches in ``eco/eco2/``
applied after ECO 1's by ``make eco2_copy`` to ``build/eco2/src``: RTL (one
register in ``u_frm``, four in ``u_lms``, one AND term in ``live``'s clear),
model, tests (cases ``acquire_hold_0``, ``acquire_hold_1``,
``hold_change_1`` to ``hold_change_3`` and ``reset_clears_hold`` in runs
``reset`` and ``lms_converge``; ECO 1's E1 cases write ``fail_hold`` 1),
and the specification and interface. The plan is in the microarchitecture
(ECO 2 (release 1.4), with Spare mapping); its review, 14 findings, is in
the design review (ECO 2 (release 1.4)). Firmware's use and the acquisition
procedure it replaces are in the integration notes (Release 1.4 (ECO 2)).

The stage
---------

``make eco2_stage`` on ECO 1's final database: the ECO 2 copy synthesized
with the frozen script, ``eco/netlist_diff.py`` (the change),
``eco/spare_map.py`` (the gates on the spare kinds, with the enable terms
of the gated registers, proved by Yosys), ``eco/spare_assign.py`` (the
nearest free spares), ``flow/eco2/edit.tcl`` (connections only), a check of
the edited netlist against the synthesis, incremental routing of the
touched nets, a hold and slew measure, the final files, the GDS, and the
GDS layers that differ (``eco/gds_layers.py``). Figures of run ``eco2``
(``runs/eco2.rst``), a step of run ``release-1.4``:

- 61 spare gates and 5 spare flops connected, at most 30.56 um from the
  centre of what they connect; 4 registers rewired; 25 gates tied off by
  metal and left as spares.
- 0 cells added, removed, moved or resized; fill unchanged; 160 nets
  counted as rerouted (goal 200); the base layers, ports, pins, pin order,
  outline and clock trees unchanged (sign-off ``frozen``, 6 of 6).
- Layers changed: M1 to M7 and V1 to V6; every front-end layer and V0 the
  same as release 1.3's.
- No hold or slew repair was needed: no endpoint under 5 ps at FF or SS in
  either mode, no net over 300 ps at SS.
- Worst slack after the ECO: func setup +123.1 ps at SS, hold +5.1 ps at
  FF; the new ``clk_core`` to ``clk_div4`` pairs stay within -23.6 to
  +14.2 ps at SS.

Verdicts
--------

``signoff run signoff/anthem_mlse_eco2.toml -j 15 --record`` in run
``release-1.4``: **SIGNOFF OPEN** anthem_mlse_eco2, 28 checks pass; open:
equiv, on the 43 free spare flops of the divided trees that it cannot
decide (``signoff/pending``, ``anthem_mlse*:equiv:registers``, a ``tool:``
row); the five spare flops that ECO 2 uses are proved with every other
register. The frozen design and ECO 1 read SIGNOFF OPEN for the same cause
(doc/release-1.3.rst). ``make signoff`` ends with the cell-count measure's
error, as in every release since 1.1.

Function
--------

On the ECO 2 copy (sign-off's checks in run ``release-1.4``): bench 16 of
16 items, coverage 98.8% of lines and 98.4% of branches, mutants 27 of 30
and 17 of 20 in control, ``rtl`` 11,606 of 11,662 registers proved and 0
differences in 64 random runs, ``gatesim`` 24 of 24. ``make
eco2_on_eco1``: the ECO 2 bench on ECO 1's RTL passes every run with
vectors made without E3 and fails runs ``reset`` and ``lms_converge`` on
exactly their 336 and 808 differing cycles with release 1.4's vectors (run
at ``10b7b4d`` and in the CI rehearsal at ``0b5ff4e``).

Hand-off
--------

``make -j2 handoff`` in run ``release-1.4``'s checkout, from ECO 2's final database and its sign-off run: every check passes (pins 8 of 8, the four SDC files, parasitics at SS and FF, both models: 41 port slacks within +6.7 ps at SS and +1.9 ps at FF of flat timing, tolerance 10 ps). The LEF is byte for byte the one of release 1.3's hand-off from ECO 1's database (sha256 ``1a38464d...``, 14,574 bytes), so ECO 2 changes no pin, pin order or obstruction of the abstract. Against release 1.1's LEF (``a2afbb0c...``, also 14,574 bytes) the sha256 differs; release 1.1's file is not kept on this machine, so the differing bytes were not found, and the equality that the issue asks for is not shown (``runs/reports/release14_handoff_eco2.txt``).

Open
----

- SIGNOFF OPEN: equiv's undecided spare flops (the ``tool:`` row).
- Design review E2R-1, E2R-3, E2R-6, E2R-8, E2R-9, E2R-10, E2R-11 and
  E2R-13 (states there): specification wording for ``freeze`` with
  ``fail_hold``, a bench case with register 46 as the first word after
  reset, a SAT proof of the hold terms in the stage's own check, no
  metal-only repair step, the reset tap, the spares left near ``live``, the
  tied-off gates' use by a later ECO, the rerouted-net margin.
- Two hand-planted faults of E3 change no east output (microarchitecture,
  ECO 2, What shows the function).
- The hand-off LEF's sha256 differs from release 1.1's.
- The instance count (``signoff/pending``, ``cell_count``).
