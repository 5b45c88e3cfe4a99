# ANTHEM-MLSE

ANTHEM-MLSE is the FFE, post-filter and MLSE equalizer engine of a 100G PAM4
direct-detect DSP, placed 64 times on the chip. It takes one 6-bit sample per
core cycle in blocks of 512 and returns 448 PAM4 decisions per block with a
status record, at a fixed latency. A 23-tap FFE equalizes to a 1+D response,
a two-tap post-filter whitens the noise, two 16-state Viterbi decoders take
alternate sub-blocks, and block LMS adapts the taps at quarter rate. The
level is `anthem_mlse`, one flat ASAP7 block with eight `fakeram7_256x32`
SRAMs, `clk_core` at 1.0625 GHz and two divided clocks.

![Final layout of release 1.1](doc/images/release11_final_small.png)

Final layout of release 1.1 (230.0 x 116.1 um die), which release 1.2's ECO
1 keeps. Magenta: adaptation. Green: FFE. Red: history. Blue: post-filter.
Yellow and cyan: decoders A and B. Dark green: output. Release 1.3 (spare
cells, ECO 1 carried onto them) is being built; its picture replaces this one.

**State.** The current release is 1.2, commit `60ca7ac`, with the hand-off
fix of `6f1b954` ([ANTHEM-MLSE release 1.2](doc/release-1.2.rst)). It is
release 1.1's layout with ECO 1, a script on the routed database: a failing
block's update is never applied (E1), and bits 4:0 of the status record
carry `fail_run`, the run of failing blocks before it (E2). The frozen RTL,
flow and constraints are release 1.1's; the ECO's changes are patches in
`eco/`. Run `release-1.2` reads SIGNOFF PASS for the frozen design (28
checks) and ECO 1's database (29). **The design is not signed off**: the
project's cell-count measure fails (`signoff/pending`). Earlier releases'
figures are in [release 1.0](doc/release-1.0.rst) and [release 1.1 and
1.1.1](doc/release-1.1.rst).

## Targets and results

Each figure is of ECO 1's final database (`anthem_mlse_eco1`) unless its row
says otherwise, and each row names the run and commit that made it.

| Target | Required | Release 1.2 | Run, commit | Check |
|---|---|---|---|---|
| Clocks | `clk_core` 1.0625 GHz; two divided clocks timed with it as one system, no groups or false paths | period 941.2 ps; 4 exceptions, each with its reason, 0 excepted endpoints | `release-1.2`, `60ca7ac` | sign-off `clocks`, `sdc`, `exceptions` |
| Throughput; latency, last sample to last decision | one sample per core cycle; at most 1,200 core cycles, fixed | 1,000 samples per 1,000 cycles; 1,088 in every block, on the RTL and both netlists | `release-1.2`, `60ca7ac` | sign-off `bench`, `gatesim` |
| Setup, func and shift | met at SS with 5% OCV; uncertainty 30, 50, 80 ps | func SS +123.1 ps (TT +213.8, FF +264.5); shift SS +4,603.2 ps | `release-1.2`, `60ca7ac` | sign-off `slack`; `make eco_timing` |
| Hold, func and shift | met at SS and FF; uncertainty 10 ps | SS +28.6, TT +15.4, FF +5.0 ps in both modes | `release-1.2`, `60ca7ac` | sign-off `slack`; `make eco_timing` |
| Insertion, skew at SS | insertion at most 350 ps (`clk_core`), 420 ps (divided); skew at most 80 ps in each clock and at every crossing pair | latest sink 302.8, 350.2, 351.5 ps; skew 43.2, 46.9, 50.1 ps; pairs -49.9 to +60.2 ps (FF -36.7 to +40.6) | `release-1.2`, `60ca7ac` | `make eco_clock_report` |
| SLVT share | at most 32% of cells | 8.3% final, 6.6% placed, on the frozen database; not measured on ECO 1's | `release-1.1`, `0915747` | `scripts/slvt_share.py` |
| Outline | 2:1, long side east-west; die at most 34,000 um2 (locked) and 27,000 um2 (goal) | 230.04 x 116.10 um, 26,708 um2, kept by the ECO | `release-1.2`, `60ca7ac` | sign-off `goals`, `frozen` |
| Utilization | 54% at the floorplan | 53.6% at the floorplan, 53.5% placed, 55.6% final, on the frozen database | `release-1.1`, `0915747` | `flow/floorplan.py`, sign-off `routing` |
| Routing; slew, capacitance | M1 to M7; the library's limits | 379,826 um of wire, the ECO's route 0 violations; no pin over the limits at any corner | `release-1.2`, `60ca7ac` | sign-off `routing`, `electrical` |
| Static IR drop; power | at most 2% per rail, each SRAM at 1.2 mW; reported | 0.54% on VSS (3.79 mV), 0.49% on VDD; 42.07 mW on the workload at TT (SRAMs 22.15) | `release-1.2`, `60ca7ac` | sign-off `ir`, `power` |
| DRC, LVS | no class of error beyond a stock block's | DRC 3 of 3 items on 58 of 288 windows; LVS 7 of 7 | `release-1.2`, `60ca7ac` | sign-off `drc`, `lvs` |
| Function; layout against netlist and RTL | the specification with ECO 1 (E1, E2); proved where the proof completes | bench 16 of 16 items on the patched copy; `equiv` 11,197 of 11,197 registers, `rtl` 11,486 of 11,565 proved, 0 differences in 64 random runs | `release-1.2`, `60ca7ac` | sign-off `bench`, `equiv`, `rtl` |
| ECO 1's cases on the frozen RTL | the E1 and E2 cases fail there | they fail; the frozen bench passes | CI rehearsal, `2c7db99` | `make eco_frozen_rtl`, `eco_frozen_bench` |
| Coverage, mutants | 90% of lines and branches; 85% of mutants, 70% in control | 98.8%, 98.4%; 27 of 30, 17 of 20 | `release-1.2`, `60ca7ac`; coverage figures from `make eco_function` at `dfd3924` | sign-off `coverage`, `mutants` |
| Scan; four-state reset | every chain flushes; no control output unknown after reset | 8 of 8 chains, 1,979 cycles, 0 errors; func and shift pass after 8 reset cycles | `release-1.2`, `60ca7ac` | `make eco_scan_flush`, `make eco_reset_x` |
| ECO bounds | at most 85 cells added, 17 removed, 0 moved, 0 resized, 250 nets rerouted; ports, pins, outline, placement and trees kept | 70, 17, 0, 0, 164; `frozen` 7 of 7 | `release-1.2`, `60ca7ac` | sign-off `goals`, `frozen` |
| Cell count | about 50,000 instances | 78,852 standard cells and 8 SRAMs final, 76,954 synthesized; 74,391 placed instances of the frozen design fail the measure | `release-1.2`, `60ca7ac` | `scripts/count_cells.py` (listed miss) |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes | every check passes (209 s); model port slacks within +6.8 and -2.0 ps of flat timing | `release-1.2`, `6f1b954` | `make -j2 handoff` |

## Closed and open

Every target of the table is met but the cell count. Run `release-1.2`
closed ECO 1 and its review items ECO-2, ECO-4 to ECO-11, ECO-14 and ECO-15
(design review, ECO 1). Open, in `signoff/pending` with its figure and cause: the
cell count, 1.6 times the plan, since within the requirements' architecture
(23 taps, two half-rate decoders, quarter-rate adaptation) the area plan
reaches about 78,600 synthesized cells. Open, with no check failing on them:

- Six mutants survive (3 of 30, 3 of 20 in control); the verification plan
  (Mutants) gives why no case at the ports catches them.
- `clk_core`'s tree has no alignment buffer and runs 36.0 to 41.2 ps ahead
  of the divided means at SS; hold at FF is +5.0 ps, at the repair margin.
- The first block after the 3-cycle reset of `test=reset` is cut before its
  outputs.
- ECO 1's clock leaf spans 26.3 um against the specification's 20 um
  (ECO-3); skew holds. ECO-1, ECO-12 and ECO-13 are open.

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
pytest, numpy, jq and patch where they are missing. Its steps, with their
times in a rehearsal of `.ci/run` on a clean clone of `2c7db99` with an
empty HOME (1,128 s; the requirements aim at 20 minutes):

| CI step | s |
|---|---|
| sign-off's lock, design, bench, mutants and coverage checks | 175 |
| `make eco_function`: the same checks of ECO 1's patched copy | 298 |
| `make eco_test`, `eco_frozen_rtl`, `eco_frozen_bench`: the copy's tests; its bench on the frozen RTL, which passes only where the E1 and E2 cases fail; the frozen bench | 29, 24, 8 |
| `make test`, `reset_x_rtl`, `reset_x_bad`: model and script tests; four-state reset of the RTL and its bad-input case | 16, 3, 2 |
| `make place`: synthesis, floorplan and global placement | 428 |
| `make early`, `make check_floorplan`, `make scan_flush` on the placed database | 67, 2, 75 |

| Command | What it does |
|---|---|
| `make signoff` | the tool check, tests and RTL four-state run; synthesis to GDS with the routed hold and slew ECO; the project's reports and measures; the recorded sign-off run; then `make eco_signoff`. It ends with an error when a measure fails (the cell count does) |
| `make eco_copy`, `eco_stage`, `eco_signoff` | the project's files with `eco/0*.patch` applied, in `build/eco1/src`; ECO 1 on the frozen final database into `build/eco1/final`; its sign-off run and reports |
| `make -j2 handoff` | the hand-off views of ECO 1's database and their checks into `build/handoff` (integration notes, Hand-off views) |
| `make place`, `cts`, `route`, `finish` | the flow's stages, each with its database under `build/flow` |
| `make clock_report_final`, `scan_flush_final`, `reset_x_final`, `layout_image` | the project's clock report, chain flush, four-state run and layout pictures of the final database |

Thread counts are pinned: the flow on 8, routing and the routed ECO's repair
on 12, sign-off on 15, ECO 1's stage on 4 with its routing on 8. To rebuild a release, clone the repository, check out its commit, link
`build/` to an empty folder and run `make signoff`. Release 1.2 is `60ca7ac`
(2 h 7 min to ECO 1's verdict in run `release-1.2`; check out `6f1b954`
before `make -j2 handoff`). Release 1.1's database is built by `24d23b5`
(release 1.1.1, 1 h 23 min in run `release-1.1.1`) and by `98f5e96`
(release 1.1, 1 h 49 min in run `release-1.1-check`). Release 1.0 is
`08ec34c` (ANTHEM-MLSE release 1.0, Rebuilding release 1.0).
