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

![Final layout of run release-1.0](doc/images/release1_final_small.png)

Final layout of run `release-1.0` (259.2 x 130.7 um die). Magenta: adaptation
(`u_lms`). Green: FFE. Red: history. Blue: post-filter. Yellow and cyan:
decoders A and B. Dark green: output. The eight SRAMs stand in pairs on the
north and south edges.

**State.** Release 1.0.1: release 1.0's database (commit `08ec34c`) with
the checks and corrections that `doc/release-1.0.rst` (Release 1.0.1)
lists: the four-state reset simulation, coverage in CI, the clock-gate
enables in the specification, the final database's SLVT share and a tool
check before `make ci` and `make signoff`. Run `release-1.0` built the
design with `make signoff` on a clean clone of `main`: the flow's stages at
commit `06fdf4e`, the reports and the recorded sign-off run at `1dfe1bf` in
the same checkout (`runs/release-1.0.rst` says why there are two). A
rebuild from `08ec34c` on a clean clone for release 1.0.1 gave the same
sign-off figures (`runs/release-1.0.1.rst`). Its sign-off run reads
**SIGNOFF PASS**: 28 checks pass, in both modes at SS, TT and FF. `signoff
run signoff/anthem_mlse.toml --release` on the same database reads **SIGNOFF
PASS** too (29 checks, the record among them;
`runs/reports/release1_signoff_release.txt`), and `make -j2 handoff` built
the hand-off views and passed their checks. Two misses of release 1.0 stand, listed in
`signoff/pending`: the instance count, 2.4 times the plan of about 50,000,
and the four-state run from a power-up reset with `rst_n` low from time 0
(the specification asks for one high sample first).

**Release 1.1, in progress on `main`.** From commit `71793fc`, `main` holds
the RTL and flow of the area plan (`doc/microarchitecture.rst`, Area plan for
release 1.1; reviewed in `doc/design_review.rst`, AR-1 to AR-10): 77,520
synthesized cells against 116,623, 74,744 placed instances on a 230.0 x
116.1 um die (26,708 um2), worst setup at SS after placement +208.3 ps (run
`area-2`, `runs/area-2.rst`). After the clock trees and the hold ECO the
trees meet 350/420 ps insertion and 80 ps skew at SS on the placement
estimate, with 4,219 hold buffers (3,646 in release 1.0) and 251 balance
buffers (612). It is not yet routed or signed off, and the
figures in the table below are release 1.0's. Release 1.0 stays buildable
from its commit: `git checkout 08ec34c`, link `build/` to an empty folder,
then `make signoff` (about 2 h 30 min to the final database and 41 min more
on an idle 15-core machine).

## Targets and results

Every figure below is from run `release-1.0` (`runs/release-1.0.rst`): its
recorded sign-off run, `signoff run signoff/anthem_mlse.toml -j 15 --record`
at commit `1dfe1bf` (`runs/signoff.csv`,
`runs/reports/release1_signoff_recorded.txt`), and the project's own reports
in the same `make signoff` on the same database.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | one sample per core cycle | 1000 samples per 1000 cycles | bench `test=workload` |
| Latency, last sample to last decision | at most 1,200 core cycles, fixed | 1,088 in every block, on the RTL and both netlists | bench, gate-level simulation (24 of 24) |
| Setup at SS with 5% OCV | met in every mode | func +84.2 ps (TT +183.6, FF +239.2); shift +4560.8 ps | sign-off `slack` |
| Hold at SS and FF | met in every mode | func and shift: SS +22.7, TT +11.8, FF +5.6 ps | sign-off `slack` |
| Uncertainty | setup 30, 50, 80 ps; hold 10 ps | as required, in `constraints/` | sign-off `sdc` |
| Insertion delay at SS | clk_core at most 350 ps; divided clocks at most 420 ps | clk_core 302.5 ps mean, 328.0 ps max; clk_div2 346.3/389.1; clk_div4 333.8/351.3 | `flow/clock_report.tcl` on the final database with extracted parasitics (`runs/reports/release1_final_clocks_ss.txt`) |
| Skew within each clock at SS | at most 80 ps | clk_core 41.8, clk_div2 75.8, clk_div4 46.9 ps (TT 33.5/69.3/43.5, FF 30.6/68.6/43.3) | same |
| Skew at crossing register pairs | at most 80 ps | -51.0 to +70.4 ps at SS, -32.7 to +40.0 ps at FF | same |
| Clock-gate enables across clocks | timed by the gate's check (outside the 80 ps pair limit by construction; specification, Clock-gate enables) | worst clock-gating setup +271.9 ps, hold +83.3 ps at SS and FF | `flow/clock_gating_report.tcl` (`runs/reports/release1_clock_gating_ss.txt`, `_ff.txt`) |
| Clock pin slew at TT | at most 60 ps (sign-off) | 47.5 ps | sign-off `clocks` |
| Slew and capacitance | the library's limits | no pin over them at any corner | sign-off `electrical` |
| SLVT share | at most 32% of cells | 6.6% placed; 8.0% final (9,530 of 118,987 cells) | `scripts/slvt_share.py` on the placed and the final database (`runs/reports/release1_slvt_final.txt`) |
| Outline | 2:1, long side east-west, 54% at the floorplan; die at most 34,000 um2 | 259.2 x 130.7 um die, 33,872 um2; 53.7% at the floorplan, 55.3% final | `flow/floorplan.py`, sign-off `goals` and `routing` |
| Routing layers | M1 to M7 | signals M2 to M7, clocks M4 to M7, supply straps to M7; 512,184 um of wire, 0 router violations | sign-off `routing` |
| Static IR drop | at most 2% per rail, each SRAM at 1.2 mW | 0.58% (4.06 mV) | sign-off `ir` |
| Clocks timed as one system | no groups or false paths among the functional clocks | none; 4 exceptions, each with its reason | sign-off `sdc`, `exceptions` |
| DRC, LVS | no class of error beyond a stock block's | DRC 0 in 73 of 364 windows; LVS 7 of 7 | sign-off `drc`, `lvs` |
| Power | reported | 47.09 mW on the workload at TT (SRAMs 22.15, combinational 10.40, sequential 7.26, clock 7.28, leakage 1.28) | sign-off `power` |
| Instances | about 50,000 | 118,995 final (118,987 standard cells, 8 SRAMs); 116,623 synthesized | `scripts/count_by_unit.py` (listed miss, `cell_count`) |
| No control output unknown after reset | four-state simulation in Icarus | RTL passes; final netlist passes with the specification's power-up sequence (func and shift, 862 s); fails with `rst_n` low from power-up (listed miss) | `scripts/reset_x_sim.sh` (`runs/reset-x.rst`, `runs/reports/reset_x_final_release1.txt`) |
| Mutants | 26 of 30; 14 of 20 in control | 26 of 30; 17 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 98.7% of lines, 98.3% of branches | sign-off `coverage` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes | built by `make -j2 handoff` on the release database (about 11 min); pins, SDC, parasitics and both models pass their checks; model port slacks within +5.7 ps (SS) and -2.5 ps (FF) of the flat sign-off timing (`runs/reports/release1_handoff_checks.txt`) | `make -j2 handoff`, `doc/integration.rst` |

## Closed and open

Closed in run `release-1.0`, each against its sign-off run or the project's
report named above: setup and hold in both modes at every corner, slew and
capacitance, insertion and skew of all three trees and at every crossing
pair (DR-5), clock slew, DRC, LVS, IR drop, equivalence, crossings, mutants
(26 of 30), coverage and the outline goal. Hold buffers fell from 17,984
in run `full-pass` to 3,657 (scan inputs 593, data 2,047, SRAM inputs
1,017; `flow/hold_buffer_classes.tcl`). The scan flush on the final netlist
passes (1,988 cycles, 0 errors). The full rebuild with sign-off took about
four hours on this machine, with a second run beside it for most of the
flow.

Open, in `signoff/pending` with its figure and cause:

- Instances: 118,995 in release 1.0 against about 50,000. Release 1.1's
  RTL and flow on `main` bring it to 74,744 placed instances (run
  `area-2`); within the requirements' architecture (23 taps, two
  half-rate decoders, quarter-rate adaptation) the area plan reaches about
  78,600 synthesized cells, not 50,000. The project's cell-count measure
  fails on it, so `make signoff` ends with an error after its sign-off run.
- Four-state reset from power-up (release 1.0): with `rst_n` low from time 0, the final
  netlist keeps `e_valid`, `e_sob` and `e_stat` unknown from cycle 34
  until a second reset, since the divider clears only on a low sample that
  follows a high one (design review DR-12). With one high sample first, as
  release 1.0's specification asked, it passes. Release 1.1's clock unit
  holds the divider from the fifth low sample; its synthesized netlist
  passes with an 8-cycle power-up reset, and `make signoff` runs that case
  on the final netlist (`make reset_x_final`).

## Building

The test command is `make ci`, which `.ci/run` calls. It checks its tools
first (`scripts/check_tools.sh ci`), then runs the sign-off tool on the
function checks (lock, design, bench, mutants, coverage), the model and
script tests, the four-state reset simulation of the RTL and its bad-input
case, the flow to global placement, `signoff run --early` on the placed
database, the floorplan check and the scan flush. Rehearsals of `.ci/run`
on a clean clone with an empty HOME passed at commit `89d9a6d` (release
1.0.1's RTL, 34 min) and at `71793fc` (release 1.1's RTL and flow, 26.5
min), each with a flow and other jobs beside it on the machine:

| CI step | `89d9a6d` (s) | `71793fc` (s) |
|---|---|---|
| sign-off function checks (lock, design, bench, mutants, coverage) | 226 | 227 |
| model and script tests (`make test`) | 21 | 35 |
| four-state reset simulation, RTL (`make reset_x_rtl`) | 6 | 11 |
| its bad-input case (`make reset_x_bad`) | 7 | 4 |
| synthesis, floorplan and global placement (`make place`) | 1,346 | 983 |
| `signoff run --early` on the placed database | 192 | 150 |
| floorplan check | 9 | 6 |
| scan flush on the placed netlist | 225 | 172 |

The requirements aim at 20 minutes. Synthesis, floorplan and placement set
the time: 16 of the 26.5 minutes at `71793fc`; the rest takes 10 minutes.
The clones had no lock folder beside them, so sign-off's lock check read
N/A there; it passes in the working checkout.

| Command | What it does |
|---|---|
| `make ci` | the CI checks above |
| `make signoff` | the tool check, the tests and the RTL four-state run, then synthesis to GDS with the routed hold and slew ECO, the project's reports (clock, clock-gating, scan flush, four-state runs of the final netlist), and the full sign-off run on 15 threads, recorded in `runs/signoff.csv`; it ends with an error when a project measure or a listed four-state run fails (the cell count and the power-up run do) |
| `make reset_x_rtl`, `make reset_x_final` | the four-state reset simulation of the RTL and of the final netlist |
| `make -j2 handoff` | the hand-off views of the final database and their checks into `build/handoff`; it needs the sign-off run of the same database (`doc/integration.rst`) |
| `make place`, `make cts`, `make route`, `make finish` | the flow's stages; each keeps its database under `build/flow` |
| `make clock_report_cts`, `make clock_report_final` | the project's clock report at SS, TT and FF |
| `make scan_flush_final` | the chain flush on the final netlist |
| `make layout_image` | the layout pictures, cells coloured by unit |
| `scripts/run_bench.sh` | the bench runs in Verilator |
| `python3 -m pytest -q model tests` | model and script tests |

Thread counts are pinned: the flow runs on 8 threads, routing and the routed
ECO's repair on 12, its four measures on 2 each, the sign-off run on 15. Run
`release-1.0` took 3 h 2 min from the clone to the final database and about
an hour more for the reports and the sign-off run; `runs/release-1.0.rst`
gives each stage.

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
