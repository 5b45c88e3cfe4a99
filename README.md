# ANTHEM-MLSE

ANTHEM-MLSE is the FFE, post-filter and MLSE equalizer engine of a 100G PAM4
direct-detect DSP. It takes one 6-bit sample per core cycle in blocks of 512
samples and returns 448 PAM4 decisions per block with a status record, at a
fixed latency. A 23-tap FFE equalizes to a 1+D response, an adaptive two-tap
post-filter whitens the noise, and two 16-state Viterbi decoders resolve the
three-tap target on alternate sub-blocks. Block LMS adapts the taps and a
sign-sign update adapts the post-filter at quarter rate. The chip places 64
copies. The level is `anthem_mlse`, one flat block in ASAP7 with eight
`fakeram7_256x32` SRAMs, `clk_core` at 1.0625 GHz and two divided clocks.

![Final layout of run release-1.1](doc/images/release11_final_small.png)

Final layout of run `release-1.1` (230.0 x 116.1 um die). Magenta: adaptation
(`u_lms`). Green: FFE. Red: history. Blue: post-filter. Yellow and cyan:
decoders A and B. Dark green: output. The eight SRAMs stand in pairs: three
pairs on the north edge, decoder B's pair on the south edge.

**State.** Release 1.2 is commit `60ca7ac` on `main` (`doc/release-1.2.rst`),
with the hand-off script fix of `6f1b954`. It is release 1.1's design with
ECO 1, a functional change made as a script on the routed database: E1, a
failing block's update is never applied; E2, bits 4:0 of the status record
carry `fail_run`, the run of failing blocks ending with block k-1,
saturating at 31. Ports, latency, throughput and the other record fields
stay. The frozen RTL (`rtl/`, as at `98f5e96`), flow scripts and
constraints are unchanged; the ECO's RTL, model, bench, vector and
document changes are patches in `eco/`, applied to a copy by `make
eco_copy`. Run `release-1.2`, one `make signoff` on a clean clone of
`60ca7ac` (`runs/release-1.2.rst`), built the frozen design (final DEF
equal to release 1.1's) and read **SIGNOFF PASS** for `anthem_mlse` (28
checks), then ran the ECO stage on that database (run `eco1`,
`runs/eco1.rst`) and read **SIGNOFF PASS** for `anthem_mlse_eco1` (29
checks: `frozen`, `equiv` against the patched netlist, `rtl` against the
patched RTL, `gatesim`, `drc`, `lvs` and `goals` among them). The ECO added
70 cells and removed 17, moved and resized none, and left setup at +123.1
ps (SS) and hold at +5.0 ps (FF). `make -j2 handoff` builds the hand-off
views from the ECO's database (`doc/integration.rst`, Release 1.2).

Release 1.1.1 is commit `24d23b5` (`doc/release-1.1.rst`, section Release
1.1.1): tests, scripts and documents on release 1.1, the same database. Run
`release-1.1.1` read SIGNOFF PASS (`runs/release-1.1.1.rst`).

Release 1.1 is commit `98f5e96` (`doc/release-1.1.rst`). It recovers area
from release 1.0 without a change at the ports, in the function, the
latency or the throughput: 78,807 instances against 118,995, on a 26,708
um2 die against 33,872 um2. Run `release-1.1` built it with `make signoff`
on a clean clone of commit `0915747` (`runs/release-1.1.rst`) and read
**SIGNOFF PASS**; `make -j2 handoff` at `98f5e96` passed every check. One
miss stands in both releases, listed in `signoff/pending`: the instance
count, 1.6 times the plan of about 50,000. Release 1.1.1 stays buildable
from its commit: `git checkout 24d23b5`, link `build/` to an empty folder,
then `make signoff` (1 h 23 min on this 15-core machine).

Release 1.0 (commit `08ec34c`, `doc/release-1.0.rst`) stays buildable from
its commit: `git checkout 08ec34c`, link `build/` to an empty folder, then
`make signoff` (about 2 h 30 min to the final database and 41 min more on
the earlier 15-core machine, idle). Its last rebuild ran on that machine
(run `release-1.0.1`); it was not rebuilt on the present one, whose
sign-off tool ran the `rtl` check that failed on the first complete run of
`1736cab` (`runs/release-1.1.rst`).

## Targets and results

Every figure below is from run `release-1.1` (`runs/release-1.1.rst`): its
recorded sign-off run, `signoff run signoff/anthem_mlse.toml -j 15 --record`
at commit `0915747` (`runs/signoff.csv`,
`runs/reports/release11_signoff_recorded.txt`), and the project's own
reports in the same `make signoff` on the same database. Run
`release-1.1.1` at `24d23b5` gave the same sign-off figures on the same
final netlist and DEF (`runs/release-1.1.1.rst`); the rows it changed say
so.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | one sample per core cycle | 1000 samples per 1000 cycles | bench `test=workload` |
| Latency, last sample to last decision | at most 1,200 core cycles, fixed | 1,088 in every block, on the RTL and both netlists | bench, gate-level simulation (24 of 24) |
| Setup at SS with 5% OCV | met in every mode | func +123.1 ps (TT +213.8, FF +264.1); shift +4602.8 ps | sign-off `slack` |
| Hold at SS and FF | met in every mode | func and shift: SS +28.5, TT +15.4, FF +5.0 ps | sign-off `slack` |
| Uncertainty | setup 30, 50, 80 ps; hold 10 ps | as required, in `constraints/` | sign-off `sdc` |
| Insertion delay at SS | clk_core at most 350 ps; divided clocks at most 420 ps | clk_core 285.8 ps mean, 302.8 ps max; clk_div2 321.8/350.1; clk_div4 327.1/350.8 | `flow/clock_report.tcl` on the final database with extracted parasitics (`runs/reports/release11_final_clocks_ss.txt`) |
| Skew within each clock at SS | at most 80 ps | clk_core 43.2, clk_div2 46.9, clk_div4 49.6 ps (TT 35.0/42.9/47.8, FF 33.4/42.7/48.3) | same |
| Skew at crossing register pairs | at most 80 ps | -49.9 to +60.2 ps at SS, -37.1 to +41.1 ps at FF | same |
| Clock-gate enables across clocks | timed by the gate's check (outside the 80 ps pair limit by construction; specification, Clock-gate enables) | worst clock-gating setup +322.1 ps (SS), hold +57.9 ps (FF) across clocks; +218.3 ps and +41.8 ps over all 196 gates | `flow/clock_gating_report.tcl` (`runs/reports/release11_clock_gating_ss.txt`, `_ff.txt`) |
| Clock pin slew at TT | at most 60 ps (sign-off) | 37.7 ps | sign-off `clocks` |
| Slew and capacitance | the library's limits | no pin over them at any corner | sign-off `electrical` |
| SLVT share | at most 32% of cells | 6.6% placed; 8.3% final (6,513 of 78,799 cells) | `scripts/slvt_share.py` on the placed and the final database (`runs/reports/release11_slvt_final.txt`) |
| Outline | 2:1, long side east-west, 54% at the floorplan; die at most 34,000 um2 (locked), at most 27,000 um2 (the project's goal for release 1.1) | 230.04 x 116.10 um die, 26,708 um2; 53.6% at the floorplan, 55.6% final | `flow/floorplan.py`, sign-off `goals` and `routing` |
| Routing layers | M1 to M7 | signals M2 to M7; 378,191 um of wire, 0 router violations | sign-off `routing` |
| Static IR drop | at most 2% per rail, each SRAM at 1.2 mW | 0.54% (3.79 mV, VSS); VDD 0.49% | sign-off `ir` |
| Clocks timed as one system | no groups or false paths among the functional clocks | none; 4 exceptions, each with its reason | sign-off `sdc`, `exceptions` |
| DRC, LVS | no class of error beyond a stock block's | DRC 0 in 58 of 288 windows; LVS 7 of 7 | sign-off `drc`, `lvs` |
| Final netlist against the RTL | proved where the proof completes | `rtl` 7 of 7: 11,521 of 11,565 registers proved, 44 compare points on 64 random runs of 20,000 cycles with 0 differences; `equiv` 6 of 6 | sign-off `rtl`, `equiv` |
| Power | reported | 42.07 mW on the workload at TT (SRAMs 22.15, combinational 7.44, sequential 6.83, clock 5.66, leakage 1.23) | sign-off `power` |
| Instances | about 50,000 | 78,807 final (78,799 standard cells, 8 SRAMs); 77,083 synthesized | `scripts/count_by_unit.py` (listed miss, `cell_count`) |
| No control output unknown after reset | four-state simulation in Icarus | RTL passes; final netlist passes with `rst_n` low from time 0 for 8 cycles, func and shift (452 s) | `scripts/reset_x_sim.sh` (`runs/reports/release11_reset_x_final.txt`) |
| Mutants | 26 of 30; 14 of 20 in control | 27 of 30; 17 of 20 in run `release-1.1.1` (16 of 20 in release 1.1) | sign-off `mutants` |
| Coverage | 90% of lines and branches | 98.8% of lines, 98.4% of branches | sign-off `coverage` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes | built by `make -j2 handoff` at `98f5e96` on the release database (4 min 18 s), and at `24d23b5` on run `release-1.1.1`'s (190 s, same checks passing, `runs/reports/release111_handoff.txt`); pins (8 of 8), SDC, parasitics and both models pass their checks; model port slacks within +6.8 ps (SS, `rst_n` setup) and -2.0 ps (FF, `w_cfg` setup) of the flat sign-off timing (`runs/reports/release11_handoff_checks.txt`) | `make -j2 handoff`, `doc/integration.rst` |

### Release 1.2: ECO 1 on the database

Every figure below is from run `release-1.2` at `60ca7ac`
(`runs/release-1.2.rst`, `runs/eco1.rst`): the ECO's recorded sign-off run
(`runs/signoff.csv`, rows `anthem_mlse_eco1`;
`runs/reports/release12_eco1_signoff.txt`) and the project's reports on the
ECO's final database in the same `make signoff`. The frozen design's rows
above hold for the ECO's database where this table does not replace them.

| Target | Required | Measured | Source |
|---|---|---|---|
| Verdict | SIGNOFF PASS for both configurations from one `make signoff` | `anthem_mlse` 28 checks pass; `anthem_mlse_eco1` 29 checks pass | sign-off |
| Function | E1 and E2 of the issue "Release 1.2" | patched copy: bench 12 of 12, lines 98.8%, branches 98.4%, mutants 27 of 30 and 17 of 20; E1 and E2 cases fail on the frozen RTL (`fail_flag` 1,368 cycles, `lms_converge` 255, `noiseless` 2) | `make eco_function`, `make eco_frozen_rtl` |
| Layout against the patched netlist and RTL | proved | `equiv` 11,197 of 11,197 registers; `rtl` 11,486 of 11,565 proved, 0 differences in 64 random runs; `gatesim` 24 of 24 | sign-off `equiv`, `rtl`, `gatesim` |
| Frozen layout | ports, pins, pin order, outline, placement and clock trees as release 1.1's | 7 of 7; exceptions: 17 removed gates, 5 new sinks | sign-off `frozen` |
| ECO goals | cells added at most 85, removed at most 17, moved 0, resized 0, nets rerouted at most 250 (microarchitecture, ECO 1, Goals) | 70, 17, 0, 0, 164 | sign-off `goals` |
| Setup and hold | met in every mode and corner | func setup +123.1 ps SS (before +123.1), hold +5.0 ps FF (before +5.0) | sign-off `slack`; `make eco_timing` |
| Skew within each clock at SS | at most 80 ps | clk_core 43.2, clk_div2 46.9, clk_div4 50.1 ps (before 43.2, 46.9, 49.6) | `make eco_clock_report` (`runs/reports/release12_eco1_clocks.txt`) |
| Scan | every chain flushes | 8 of 8; chain 0 1,171 flops (inverted), 1,979 cycles, 0 errors | `make eco_scan_flush` |
| Four-state reset | no control output unknown after reset | func and shift pass on the ECO netlist, 8 reset cycles | `make eco_reset_x` |
| Power, IR drop | reported; at most 2% | 42.07 mW at TT; 0.54% (VSS) | sign-off `power`, `ir` |

## Closed and open

Closed in run `release-1.1`, each against its sign-off run or the project's
report named above: setup and hold in both modes at every corner, slew and
capacitance, insertion and skew of all three trees and at every crossing
pair (DR-5), clock slew, DRC, LVS, IR drop, equivalence to the synthesized
netlist and to the RTL, crossings, mutants (27 of 30), coverage, both
outline goals, and the four-state reset from power-up (DR-12). Hold buffers
fell from 3,657 in release 1.0 to 2,931 (scan inputs 611, data 1,800, SRAM
inputs 520; `flow/hold_buffer_classes.tcl`), balance buffers from 612 to
260. The scan flush on the final netlist passes (1,979 cycles, 0 errors).

Closed in run `release-1.1.1` (release 1.1.1, `24d23b5`): mid-traffic
resets at every divider phase (AR-5) and back-to-back blocks at phase 2
with an applied update (AR-3), on the RTL and in gate-level simulation of
both netlists; signed-off files keep their hashes after the sign-off run;
the flow's shift-mode view times every register (11,199; release 1.1's
clocked 7).

Closed in run `release-1.2` (release 1.2, `60ca7ac`): ECO 1 (E1 and E2)
from one `make signoff` with SIGNOFF PASS for `anthem_mlse` and
`anthem_mlse_eco1`; the ECO's clock report, scan flush and four-state
reset run; the plan's review items ECO-2, -4 to -11, -14 and -15 (design
review, ECO 1).

Open, in `signoff/pending` with its figure and cause:

- Instances: 78,807 in release 1.1 (118,995 in release 1.0) against about
  50,000. Within the requirements' architecture (23 taps, two half-rate
  decoders, quarter-rate adaptation) the area plan reaches about 78,600
  synthesized cells, not 50,000. The project's cell-count measure fails on
  the placed database (74,391 instances), so `make signoff` ends with an
  error after its sign-off run.

Open, not in `signoff/pending` (no check fails on them):

- Surviving mutants: 3 of 30 and 3 of 20 in control survive the bench of
  run `release-1.1.1` (`rtl/anthem_vit_acs.sv:27`, `rtl/anthem_out.sv:248`,
  `rtl/anthem_pf.sv:145`; control: `rtl/anthem_lms_grad.sv:132`,
  `rtl/anthem_pf.sv:254`, `rtl/anthem_lms_stats.sv:182`). They pass the
  bars (85% and 70%). The verification plan (Mutants) gives why no case at
  the ports catches them; the planted runs behind that reasoning were made
  on the bench before the mid-traffic resets.
- The `clk_core` tree has no alignment buffer: the one the step added took
  the latest sink to 350.4 ps on the estimate and was taken back.
  `clk_core` runs 36.0 to 41.2 ps ahead of the divided means at SS, and the
  routed ECO added 204 hold buffers, most on `clk_core`-to-divided
  crossings into `u_lms`.
- The first block after the 3-cycle reset of `test=reset` is cut before its
  outputs.
- ECO 1's clock leaf `clock_clk_core_gate1_leaf_2` holds 24 sinks in a
  15.2 x 11.1 um box, 26.3 um half perimeter against the specification's
  20 um leaf span (design review, ECO-3); skew holds (43.2 ps).
- ECO 1 review items still open: the four-state bench does not judge
  `fail_run` on `e_dec` (ECO-12); the E1 clear edge is not measured at each
  divider phase (ECO-13); three review cases are model tests, not bench
  cases (ECO-1). No layout picture of the ECO's database was made.

## Building

The test command is `make ci`, which `.ci/run` calls. It checks its tools
first (`scripts/check_tools.sh ci`), then runs the sign-off tool on the
function checks (lock, design, bench, mutants, coverage), the model and
script tests, the four-state reset simulation of the RTL and its bad-input
case, the flow to global placement, `signoff run --early` on the placed
database, the floorplan check and the scan flush. Rehearsals of `.ci/run`
on a clean clone with an empty HOME (`env -i`) passed at commit `71793fc`
(release 1.1's RTL and flow, 26.5 min on the machine of release 1.0) and at
`0915747` (release 1.1, 17.0 min on the present machine, at `nice 19` beside
the first 17 minutes of run `release-1.1`):

| CI step | `71793fc` (s) | `0915747` (s) |
|---|---|---|
| sign-off function checks (lock, design, bench, mutants, coverage) | 227 | 195 |
| model and script tests (`make test`) | 35 | 16 |
| four-state reset simulation, RTL (`make reset_x_rtl`) | 11 | 2 |
| its bad-input case (`make reset_x_bad`) | 4 | 4 |
| synthesis, floorplan and global placement (`make place`) | 983 | 588 |
| `signoff run --early` on the placed database | 150 | 94 |
| floorplan check | 6 | 5 |
| scan flush on the placed netlist | 172 | 112 |

The requirements aim at 20 minutes. Synthesis, floorplan and placement set
the time: 9.8 of the 17.0 minutes at `0915747`. The clones lay beside the
lock folder, so sign-off's lock check compared the locked files (3 of 3).

ECO 1 (release 1.2) adds four steps after the function checks, on the
patched copy in `build/eco1/src` (`eco/eco.mk`): `make eco_function`
(sign-off's function checks of `signoff/anthem_mlse_eco1.toml`, 320 s),
`make eco_test` (the copy's model and script tests, 28 s), `make
eco_frozen_rtl` (the copy's bench and vectors on the frozen RTL, 27 s) and
`make eco_frozen_bench` (the frozen bench on the frozen RTL, 9 s). The times
are of each target run alone on 6 cores. A rehearsal of `.ci/run` on a
clean clone of `2c7db99` with an empty HOME (`env -i`) passed in 1,128 s:
function 175 s, eco_function 298, eco_test 29, eco_frozen_rtl 24,
eco_frozen_bench 8, test 16, reset_x 3, reset_x_bad 2, place 428, early 67,
check_floorplan 2, scan_flush 75.

| Command | What it does |
|---|---|
| `make ci` | the CI checks above |
| `make signoff` | the tool check, the tests (the frozen design's and the ECO copy's) and the RTL four-state run, then synthesis to GDS with the routed hold and slew ECO, the project's reports (clock, clock-gating, scan flush, four-state runs of the final netlist), and the full sign-off run on 15 threads, recorded in `runs/signoff.csv`; it ends with an error when a project measure or the four-state run fails (the cell count does) |
| `make reset_x_rtl`, `make reset_x_final` | the four-state reset simulation of the RTL and of the final netlist |
| `make eco_copy` | the ECO 1 copy: the project's files with `eco/0*.patch` applied, in `build/eco1/src`, made again when a file's content changes |
| `make eco_test`, `make eco_function` | the copy's model and script tests; sign-off's function checks of the copy |
| `make eco_frozen_rtl`, `make eco_frozen_bench` | the copy's bench on the frozen RTL, which passes only if the E1 and E2 cases fail there; the frozen bench on the frozen RTL |
| `make eco_stage`, `make eco_signoff` | ECO 1's stage on the frozen final database (`eco/stage.mk`, `flow/eco1/`), into `build/eco1/final`; then its sign-off run (`signoff/anthem_mlse_eco1.toml`) and reports (`eco_clock_report`, `eco_scan_flush`, `eco_reset_x`, `eco_timing`, `eco_leaf_report`); `make signoff` runs `eco_signoff` after the frozen design |
| `make -j2 handoff` | the hand-off views of ECO 1's final database and their checks into `build/handoff`; it needs the sign-off run of the same database (`doc/integration.rst`). The frozen design's: `make -j2 handoff HANDOFF_RESULTS=build/flow/results/asap7/anthem_mlse/base HANDOFF_SIGNOFF=build/signoff/anthem_mlse` |
| `make place`, `make cts`, `make route`, `make finish` | the flow's stages; each keeps its database under `build/flow` |
| `make clock_report_cts`, `make clock_report_final` | the project's clock report at SS, TT and FF |
| `make scan_flush_final` | the chain flush on the final netlist |
| `make layout_image` | the layout pictures, cells coloured by unit |
| `scripts/run_bench.sh` | the bench runs in Verilator |
| `python3 -m pytest -q model tests` | model and script tests |

Thread counts are pinned: the flow runs on 8 threads, routing and the routed
ECO's repair on 12, its four measures on 2 each, the sign-off run on 15. Run
`release-1.1` took 1 h 44 min for the whole `make signoff`, from the clone
to the end of the sign-off run, on the present machine;
`runs/release-1.1.rst` gives each stage.

The project needs these tools, all found on the build machine: the sign-off
tool `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and
Yosys (read_slang built in), OpenSTA (`sta`), Verilator 5, Icarus Verilog
13 (the machine's; Debian's package 12 does not compile the four-state
bench), KLayout's Python module (`$PYTHON_EXE`), Python 3.11 with numpy and
pytest, jq, patch and GNU time. `.ci/run` installs pytest, numpy, jq and patch
where they are missing. `make ci` and `make signoff` run
`scripts/check_tools.sh` first and stop in their first second when a tool is
missing; `make signoff` then runs the tests and the RTL four-state simulation
before the flow starts.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, verification plan, model guide, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | testbench and the plain-write SRAM model |
| `model/` | bit-true Python model and its tests |
| `tests/` | vector generator, vectors, script tests, scan flush bench |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | ORFS configuration, synthesis, scan, floorplan, clock tree, hold and slew ECO and hand-off scripts, hooks |
| `scripts/` | bench runner and the project's own measures |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records and report excerpts |
