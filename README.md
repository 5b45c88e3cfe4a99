# ANTHEM-MLSE

ANTHEM-MLSE is the FFE, post-filter and MLSE equalizer engine of a 100G PAM4
direct-detect DSP, placed 64 times on the chip. It takes one 6-bit sample per
core cycle in blocks of 512 and returns 448 PAM4 decisions per block with a
status record, at a fixed latency. A 23-tap FFE equalizes to a 1+D response,
a two-tap post-filter whitens the noise, two 16-state Viterbi decoders take
alternate sub-blocks, and block LMS adapts the taps at quarter rate. The
level is `anthem_mlse`, one flat ASAP7 block with eight `fakeram7_256x32`
SRAMs, `clk_core` at 1.0625 GHz and two divided clocks.

![Final layout of release 1.4](doc/images/release14_final_small.png)

Final layout of release 1.4 (230.0 x 116.1 um die), ECO 2's database of run
`release-1.4`. Red: the 1,983 spare cells of release 1.3 in 48 islands.
Yellow: ECO 1's 72 cells. Cyan: the 66 spares that ECO 2 connects by
metal. Units are uncoloured.

**State.** The current release is 1.4.1, commit `bb55089`
([release 1.4.1](doc/release-1.4.1.rst)). It is release 1.4's design and
layout (commit `c6d0a47`: the frozen design of release 1.1 with 1,983 spare
cells, ECO 1 with E1 and E2, and ECO 2, E3, made from spares by metal only),
judged and handed off anew: sign-off's `equiv` reads the synthesized netlist
with the spare cells under their layout names (`make synth_spares`), and the
hand-off LEF is checked against the interface record. In run
`release-1.4.1`, one `make signoff` on a clean clone of `bb55089`, the
frozen design reads **SIGNOFF PASS** (28 checks; `equiv` proves every
register, the 111 spare flops among them), and ECO 1 reads **SIGNOFF PASS**
(29 checks). ECO 2's stage and sign-off in that run had not ended at this
commit, so release 1.4.1 is not complete: its record
(`runs/release-1.4.1.rst`) gives what ended. The cell-count measure fails
(listed miss). **The frozen design and ECO 1 are signed off at `bb55089`;
ECO 2, the current function, is not.**
Earlier releases' figures are in their notes:
[1.0](doc/release-1.0.rst), [1.1 and 1.1.1](doc/release-1.1.rst),
[1.2](doc/release-1.2.rst).

## Targets and results

Each figure is of ECO 2's final database (`anthem_mlse_eco2`) in run
`release-1.4` at `c6d0a47` unless its row says otherwise.

| Target | Required | Release 1.4 | Run, commit | Check |
|---|---|---|---|---|
| Clocks | `clk_core` 1.0625 GHz; two divided clocks timed with it as one system, no groups or false paths | period 941.2 ps; 4 exceptions, each with its reason, 0 excepted endpoints | `release-1.4`, `c6d0a47` | sign-off `clocks`, `sdc`, `exceptions` |
| Throughput; latency, last sample to last decision | one sample per core cycle; at most 1,200 core cycles, fixed | 1,000 samples per 1,000 cycles; 1,088 in every block, on the RTL and both netlists | `release-1.4`, `c6d0a47` | sign-off `bench`, `gatesim` |
| Setup, func and shift | met at SS with 5% OCV; uncertainty 30, 50, 80 ps | func SS +123.1 ps (TT +209.7, FF +257.9); shift SS +4,602.2 ps | `release-1.4`, `c6d0a47` | sign-off `slack`; `make eco2_timing` |
| Hold, func and shift | met at SS and FF; uncertainty 10 ps | SS +30.8, TT +15.7, FF +5.1 ps in both modes | `release-1.4`, `c6d0a47` | sign-off `slack` |
| Insertion, skew at SS | insertion at most 350 ps (`clk_core`), 420 ps (divided); skew at most 80 ps in each clock and at every crossing pair | latest sink 327.7, 373.4, 345.9 ps; skew 52.0, 61.7, 52.2 ps; pairs -36.4 to +58.1 ps (FF -23.1 to +33.7) | `release-1.4`, `c6d0a47` | `make eco2_clock_report` (fails on a miss); these figures were read from its table at `c6d0a47` and have not yet been judged by it |
| SLVT share | at most 32% of cells | 8.4% final on the frozen database | `release-1.4`, `c6d0a47` | `scripts/slvt_share.py` |
| Outline | 2:1, long side east-west; die at most 34,000 um2 (locked) and 27,000 um2 (goal) | 230.04 x 116.10 um, 26,708 um2, kept by both ECOs | `release-1.4`, `c6d0a47` | sign-off `goals`, `frozen` |
| Utilization | 54% at the floorplan | 53.6% at the floorplan, 54.3% placed (spares in), 56.5% final | `release-1.4`, `c6d0a47` | `scripts/check_floorplan.py`, sign-off `routing` |
| Routing; slew, capacitance | M1 to M7; the library's limits | 381,472 um of wire, ECO 2's route 0 violations; no pin over the limits | `release-1.4`, `c6d0a47` | sign-off `routing`, `electrical` |
| Static IR drop; power | at most 2% per rail; reported | 0.542% on VSS, 0.564% on VDD; 42.61 mW on the workload at TT; spare cells 72 uW under a default activity | `release-1.4`, `c6d0a47` | sign-off `ir`, `power`; `make spare_report` |
| DRC, LVS | no class of error beyond a stock block's | DRC 3 of 3 items on 58 of 288 windows; LVS 7 of 7 | `release-1.4`, `c6d0a47` | sign-off `drc`, `lvs` |
| Function; layout against netlist and RTL | the specification with ECO 1 and ECO 2 (E1, E2, E3); proved where the proof completes | bench 16 of 16 items on the patched copy; `equiv` proves every register with the spare cells in `files.synth` (frozen design and ECO 1, run `release-1.4.1`; ECO 2 not yet judged with it); `rtl` 11,606 of 11,662 proved, 0 differences in 64 random runs | `release-1.4`, `c6d0a47` | sign-off `bench`, `equiv`, `rtl` |
| E3's cases on ECO 1's RTL | they fail there, only where E3 changes the outputs | `reset` 336 and `lms_converge` 808 differing cycles fail; every run passes with vectors made without E3 | CI rehearsal, `0b5ff4e` | `make eco2_on_eco1` |
| Coverage, mutants | 90% of lines and branches; 85% of mutants, 70% in control | 98.8%, 98.4%; 27 of 30, 17 of 20 | `release-1.4`, `c6d0a47` | sign-off `coverage`, `mutants` |
| Scan; four-state reset | every chain flushes; no control output unknown after reset | 8 of 8 chains, 1,992 cycles, 0 errors; func and shift pass after 8 reset cycles, func after 4 | `release-1.4`, `c6d0a47` | `make eco2_scan_flush`, `eco2_reset_x` |
| Spare cells | derived from the design's fixes; placed, tied, findable | 1,983 in 48 islands; ECO 2 uses 61 gates and 5 flops within 30.56 um | `release-1.4`, `c6d0a47` | `make check_floorplan`, `spare_report`; `runs/eco2/spares.txt` |
| ECO 2 bounds (metal only) | 0 cells added, removed, moved, resized; at most 200 nets rerouted; base layers, ports, pins, outline, trees kept | 0, 0, 0, 0, 160; `frozen` 6 of 6; layers M1 to M7 and V1 to V6 changed | `release-1.4`, `c6d0a47` | sign-off `goals`, `frozen`; `eco/gds_layers.py` |
| Cell count | about 50,000 instances | 80,834 standard cells and 8 SRAMs final, 2,004 of them on the spares line; 76,376 placed instances of the frozen design fail the measure | `release-1.4`, `c6d0a47` | `scripts/count_cells.py` (listed miss) |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes | release 1.4's hand-off: every check passed, model port slacks within +6.7 and +1.9 ps of flat timing (`release-1.4`, `c6d0a47`); the new interface check: the frozen final database's LEF equals the record, release 1.4's (run `equiv-spares`) | `release-1.4`, `c6d0a47` | `make -j2 handoff` |

## Closed and open

Closed in release 1.4.1 (run `release-1.4.1` at `bb55089` unless a line
says otherwise):

- `equiv` on the spare flops: release 1.4 left 47 free spare flops
  undecided. With the spare cells in `files.synth` (`make synth_spares`),
  the frozen design's `equiv` proves every register (microarchitecture,
  Equivalence of the spare flops (release 1.4.1); run `equiv-spares` gives
  the three attempts). The `tool:` row left `signoff/pending`.
- Interface record: `doc/interface/anthem_mlse.lef`, release 1.4's LEF;
  `make -j2 handoff` compares the LEF with it, and `make
  handoff_interface_bad` shows the check failing on a pin moved. Release
  1.1's and 1.2's LEF (rebuilt by run `release-1.2-rebuild`) differs from
  it only in the obstructions' vertical extent (integration notes, Checks).
- Review items: SP-4 (spare arrivals at SS, TT and FF), SP-12 (the
  specification's chain lengths), E2R-1 and E2R-3 (bench cases, `make
  eco2_function` at `991153b`), E2R-6 and E2R-13.

Open:

- ECO 2's verdict of run `release-1.4.1`, and `make -j2 handoff` from its
  database with the interface check: not reached before this commit. Run
  `release-1.4` read ECO 2 SIGNOFF OPEN on equiv alone (43 spare flops).
- Release 1.2's `make signoff` stops on today's lock at its `early` step
  (`tb/anthem_reset_x_tb.sv` is older than the lock); its frozen database
  and LEF build (run `release-1.2-rebuild`).
- The cell count, 1.6 times the plan, within the requirements' architecture
  (`signoff/pending`, `cell_count`); the spare cells are a line of their own
  and serve no function until used; whether the requirements accept them is
  not decided (SP-10; the specification, Spare cells, gives why they stay
  and their cost).
- ECO 2's review: E2R-8 (no repair step for a hold miss in a metal-only
  stage), E2R-9 to E2R-11 (report lines and the edit's net check in place,
  tested on small cases; their figures wait for ECO 2's stage in a release
  run); E2R-9 still taps `rst_core_n` at its root.
- Six mutants survive (3 of 30, 3 of 20 in control); the verification plan
  (Mutants) gives why no case at the ports catches them. Two hand-planted
  faults of E3 change no east output (microarchitecture, ECO 2, What shows
  the function).
- The hand-off's shift SDC files up to release 1.4.1 lack the clock gates'
  `set_logic_dc`, so OpenSTA gives only the registers ahead of the root
  gates a rising clock under them. `make -j2 handoff` now writes them from
  the flow's view of shift mode, and its SDC check fails on any register
  without a rising clock (integration notes, Shift-mode constraints); not
  yet run on a release database.
- Hold at FF is +5.0 ps, at the repair margin. The first block after the
  3-cycle reset of `test=reset` is cut before its outputs.
- Release 1.5 (power at most 38.3 mW): the breakdown of the frozen final
  database is in the microarchitecture (Power plan (release 1.5), run
  `power-base`: 42.603 mW, SRAMs 22.146, clock tree 5.985, registers 6.823,
  logic 7.130, hold buffers 0.280); no recovery step is built yet.

## Building

You need the sign-off tool `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`)
with OpenROAD and Yosys (read_slang built in), OpenSTA (`sta`), Verilator 5,
Icarus Verilog 13 (the machine's; Debian's version 12 does not compile the
four-state bench), KLayout's Python module (`$PYTHON_EXE`), Python 3.11 with
numpy and pytest, jq, patch and GNU time. `make ci` and `make signoff` run
`scripts/check_tools.sh` first and stop when a tool is missing. Every target
writes under `build/`, a link to an empty folder under `/var/cache`
(`ln -s /var/cache/anthem_mlse build`).

The test command is `make ci`, which `.ci/run` calls after installing
pytest, numpy, jq and patch where they are missing. A rehearsal of `.ci/run`
on a clean clone of `e72451c` with an empty HOME (`env -i`) passed in
4,243 s, at `nice 19` beside run `release-1.4.1`'s ECO stages and sign-off
runs, so its times are long; the requirements aim at 20 minutes:

| CI step | s |
|---|---|
| sign-off's lock, design, bench, mutants and coverage checks | 285 |
| `make eco_function`, `eco_test`, `eco_margins`, `eco_frozen_rtl`, `eco_frozen_bench`: ECO 1's patched copy | 376, 266, 20, 68, 19 |
| `make eco2_function`, `eco2_test`, `eco2_on_eco1`: ECO 2's patched copy, and its bench on ECO 1's RTL, which fails exactly where E3 changes the outputs | 507, 326, 45 |
| `make test`, `reset_x_rtl`, `reset_x_bad`: model and script tests; four-state reset of the RTL and its bad-input case | 279, 9, 9 |
| `make handoff_interface_bad`: the hand-off LEF's interface check on a copy of the interface record with one pin moved (`doc/interface`) | 1 |
| `make clock_report_bad`: the clock report on three small placed cases at SS (`tests/cases/clock_report`), one within every limit and two that miss; not in the rehearsal, 23 s alone on branch `flow-checks` | 23 |
| `make place`: synthesis, floorplan and global placement with the spares | 1,303 |
| `make early`, `check_floorplan`, `check_floorplan_spares_bad`, `spare_report_bad`, `scan_flush` on the placed database | 195, 48, 43, 225, 216 |

| Command | What it does |
|---|---|
| `make signoff` | the tool check, tests and RTL four-state run; synthesis to GDS with the spares and the routed hold and slew ECO; the project's reports and measures; the recorded sign-off run; then `make eco_signoff` and `make eco2_signoff`. It ends with an error when a measure fails (the cell count does) |
| `make eco_stage`, `eco_signoff` | ECO 1 (`eco/0*.patch` on a copy in `build/eco1/src`) on the frozen final database into `build/eco1/final`; its sign-off run and reports |
| `make eco2_stage`, `eco2_signoff` | ECO 2 (`eco/eco2/0*.patch` after ECO 1's, in `build/eco2/src`), metal only, on ECO 1's final database into `build/eco2/final`; its sign-off run and reports |
| `make -j2 handoff` | the hand-off views of ECO 2's database and their checks into `build/handoff` (integration notes, Hand-off views), the LEF against the interface record in `doc/interface`; `HANDOFF_RESULTS=build/eco1/final HANDOFF_SIGNOFF=build/signoff/anthem_mlse_eco1` hands off ECO 1's |
| `make place`, `cts`, `route`, `finish` | the flow's stages, each with its database under `build/flow` |
| `make clock_report_final`, `scan_flush_final`, `reset_x_final`, `spare_report`, `layout_image` | the project's clock report, chain flush, four-state run, spare report and layout pictures of the final database; the clock report (also `clock_report_cts`, `eco_clock_report`, `eco2_clock_report`) fails when insertion, skew within a clock or skew at a crossing register pair misses its limit at SS, TT or FF |

Thread counts are pinned: the flow on 8, routing and the routed ECO's repair
on 12, sign-off on 15, the ECO stages on 4 with their routing on 8. To
rebuild a release, clone the repository, check out its commit, link
`build/` to an empty folder and run `make signoff`. Releases 1.3 and 1.4 are
`c6d0a47` (196 min 20 s for the whole `make signoff` in run `release-1.4`; release 1.3's databases are
`build/flow/results/.../6_final.odb` and `build/eco1/final`). Release 1.2 is
`60ca7ac` (2 h 7 min to ECO 1's verdict in run `release-1.2`; check out
`6f1b954` before `make -j2 handoff`). Release 1.1's database is built by
`24d23b5` and `98f5e96`, release 1.0 by `08ec34c` (their release notes).
