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

![Final layout of run closure-1](doc/images/closure1_final_small.png)

Final layout of run `closure-1` (259.2 x 130.7 um die). Magenta: adaptation
(`u_lms`). Green: FFE. Red: history. Blue: post-filter. Yellow and cyan:
decoders A and B. Dark green: output. The eight SRAMs stand in pairs on the
north and south edges.

**State.** The design is not signed off. Run `closure-1` rebuilt it from
synthesis with the planned clock trees, the scan chains ordered by clock leaf
and the hold repair at its cause, routed it with no violation and took it
through a hold ECO on the routed database. Its recorded sign-off run read
**SIGNOFF FAIL**: 25 checks passed, and clocks and electrical failed because
two pending rows of run `full-pass` had nothing left to cover. With
`signoff/pending` brought up to date, a rerun of lock, clocks, electrical and
slack reads clocks PASS and electrical and slack **OPEN**
(`runs/reports/closure1_signoff_open.txt`); the other checks stand from the
recorded run. Open are one scan-input hold miss from a `scan_in` port
(-21.9 ps at FF) and slew on 52 nets at SS. Both come from the scan chains'
order after the tree, and both are listed in `signoff/pending`.

## Targets and results

Every figure below is from run `closure-1` (`runs/closure-1.rst`), whose
figures come from commit `77ee6ea`: the sign-off run
`signoff run signoff/anthem_mlse.toml -j 15 --record` on its routed
database, recorded in `runs/signoff.csv`, and the project's own reports on
the same database. The stages of the run were started at several commits of
this session; no later commit changes a stage's inputs, and
`runs/closure-1.rst` names each.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | one sample per core cycle | 1000 samples per 1000 cycles | bench `test=workload` |
| Latency, last sample to last decision | at most 1,200 core cycles, fixed | 1,088 in every block, on the RTL and both netlists | bench, gate-level simulation (24 of 24) |
| Setup at SS with 5% OCV | met in every mode | func +83.6 ps (TT +184.3, FF +239.7); shift +4561.5 ps | sign-off `slack` |
| Hold at SS and FF | met in every mode | func SS -2.7, TT -12.0, FF -21.9 ps; shift SS +23.6, TT +7.8, FF -4.0 ps; the one failing endpoint is `scan_in[3]` to the first flop of chain 3 | sign-off `slack` (open) |
| Uncertainty | setup 30, 50, 80 ps; hold 10 ps | as required, in `constraints/` | sign-off `sdc` |
| Insertion delay at SS | clk_core at most 350 ps; divided clocks at most 420 ps | clk_core 304.3 ps mean, 330.0 ps max; clk_div2 347.5/392.4; clk_div4 336.5/353.3 | `flow/clock_report.tcl` on the final database with extracted parasitics (`runs/reports/closure1_final_clocks_ss.txt`) |
| Skew within each clock at SS | at most 80 ps | clk_core 42.1, clk_div2 77.0, clk_div4 46.0 ps (TT 33.6/70.2/42.8, FF 32.9/70.5/42.8) | same |
| Skew at crossing register pairs | at most 80 ps | -54.2 to +70.9 ps at SS, -34.7 to +40.1 ps at FF | same |
| Clock pin slew at TT | at most 60 ps (sign-off) | 58.8 ps | sign-off `clocks` |
| SLVT share | at most 32% of cells | 8.0% | `scripts/slvt_share.py` on `6_final.def` |
| Outline | 2:1, long side east-west, 54% at the floorplan; die at most 34,000 um2 | 259.2 x 130.7 um die, 33,872 um2; 53.7% at the floorplan, 55.2% final | `flow/floorplan.py`, `scripts/utilization.py`, sign-off `goals` |
| Routing layers | M1 to M7 | signals M2 to M7, clocks M4 to M7, supply straps to M7; 511,343 um of wire, 0 router violations | sign-off `routing` |
| Static IR drop | at most 2% per rail, each SRAM at 1.2 mW | 0.59% (4.13 mV) | sign-off `ir` |
| Clocks timed as one system | no groups or false paths among the functional clocks | none; 4 exceptions, each with its reason | sign-off `sdc`, `exceptions` |
| DRC, LVS | no class of error beyond a stock block's | DRC 0 in 73 of 364 windows; LVS 7 of 7 | sign-off `drc`, `lvs` |
| Power | reported | 47.06 mW on the workload at TT (SRAMs 22.1, combinational 10.4, sequential 7.3, clock 7.3, leakage 1.3) | sign-off `power` |
| Instances | about 50,000 | 118,893 final (118,885 standard cells, 8 SRAMs); 116,623 synthesized | `scripts/count_cells.py` (listed miss, `cell_count`) |
| Mutants | 26 of 30; 14 of 20 in control | 26 of 30; 17 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 98.7% of lines, 98.3% of branches | sign-off `coverage` |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes | built and checked by `make handoff` on run `full-pass`'s database; not yet on run `closure-1`'s | `doc/integration.rst` |

## Closed and open

Closed in run `closure-1`, each against the sign-off run or the project's
report named above: setup in both modes at every corner, insertion and skew
of all three trees and at every crossing pair (DR-5), clock slew, scan-enable
slew and `scan_out` buffers, SRAM write-data hold, `rst_n` hold into the
clock source registers, DRC, LVS, IR drop, equivalence, crossings, mutants
(26 of 30) and the outline goal. Hold buffers fell from 17,984 to 3,631
(scan inputs 15,191 to 587; `flow/hold_buffer_classes.tcl`), detailed
routing from 174 to 44 minutes on 12 threads. The scan flush passes on the
final netlist and fails with two flops' scan inputs swapped (530 errors).

Open, each in `signoff/pending` with its figure and cause:

- Hold: `scan_in[3]` to the first flop of chain 3, -21.9 ps at FF in func
  mode. The chain starts on its latest leaf, far from its port. The routed
  hold ECO measured +1.4 ps there before its buffer; why sign-off reads
  30 ps less is not yet read.
- Slew: 52 pins over 320 ps at SS, worst 441.9 ps: nets that a flop's QN
  drives to its functional loads and, after the reorder, to a distant SI.
  No `repair_design` runs after the reorder yet.
- Instances: 118,893 against about 50,000. The two decoders and `u_lms`
  set the size at the smallest accepted tap count
  (`doc/microarchitecture.rst`, Size by unit and cell kind).
- Reproducibility: the stages of run `closure-1` ran from `make` at the
  commits named in `runs/closure-1.rst`, and the routed hold ECO's repair
  was started from its measured records after a script fix. The closed
  database must come from one `make signoff` on a clean checkout; at the
  stage times of this run that takes about three hours.
- Release 1.0 and the hand-off views of the signed-off database are not
  built yet.

## Building

The test command is `make ci`, which `.ci/run` calls: the sign-off tool on
the function checks (lock, design, bench, mutants), the model and script
tests, the flow to global placement, `signoff run --early` on the placed
database, the floorplan check and the scan flush. A clean clone of commit
`f0e9064` passed it in a CI rehearsal with an empty home folder.

| Command | What it does |
|---|---|
| `make ci` | the CI checks above |
| `make signoff` | synthesis to GDS with the routed hold ECO, the project's reports, and the full sign-off run on 15 threads, recorded in `runs/signoff.csv` |
| `make handoff` | the hand-off views of the final database and their checks into `build/handoff`; it needs the sign-off run of the same database (`doc/integration.rst`) |
| `make place`, `make cts`, `make route`, `make finish` | the flow's stages; each keeps its database under `build/flow` |
| `make clock_report_cts`, `make clock_report_final` | the project's clock report at SS, TT and FF |
| `make scan_flush_final` | the chain flush on the final netlist |
| `make layout_image` | the layout pictures, cells coloured by unit |
| `scripts/run_bench.sh` | the bench runs in Verilator |
| `python3 -m pytest -q model tests` | model and script tests |

Thread counts are pinned: the flow runs on 8 threads, routing and the routed
ECO on 12, the sign-off run on 15. Run `closure-1` took about three hours of
flow and sign-off; `runs/closure-1.rst` gives each stage.

The project needs these tools, all found on the build machine: the sign-off
tool `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and
Yosys (read_slang built in), OpenSTA (`sta`), Verilator 5, KLayout's Python
module (`$PYTHON_EXE`), Python 3.11 with numpy and pytest, and jq. `.ci/run`
installs pytest, numpy and jq where they are missing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, verification plan, model guide, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | testbench and the plain-write SRAM model |
| `model/` | bit-true Python model and its tests |
| `tests/` | vector generator, vectors, script tests, scan flush bench |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | ORFS configuration, synthesis, scan, floorplan, clock tree, hold ECO and hand-off scripts, hooks |
| `scripts/` | bench runner and the project's own measures |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records and report excerpts |
