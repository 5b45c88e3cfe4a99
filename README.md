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

![Placement of the trial netlist](doc/images/placement.png)

Placement of the trial netlist with its scan chains (run `scan-stitch-place`,
257.0 x 128.5 um core).
Green: FFE. Magenta: adaptation (`u_lms`). Red: history. Blue:
post-filter. Yellow and cyan: decoders A and B. Dark green: output. The
eight SRAMs stand at the north and south edges.

## State

The design is **not signed off**. It is at the trial-netlist milestone: the
RTL is complete at full size and passes its testbench, and the netlist is
placed on the designed floorplan, with eight scan chains, and every clock pair
meets setup at the slow corner. A first study of the planned clock trees
holds every crossing pair within 80 ps but not yet the insertion and skew
limits; it is not in the flow. Routing, GDS and the full sign-off run are the
next pass. The RTL is not frozen.

Figures below come from a clean `make ci` at commit `1282e9b` (RTL,
constraints and flow as now; 35 min 42 s on 8 threads) unless a row says
otherwise. Run names refer to `runs/runs.csv`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 1000 samples per 1000 cycles | 1000 | bench `test=workload` |
| Latency, last sample to last decision | at most 1,200 cycles, fixed | 1,088 in every block of every run | bench, all runs |
| Bench runs against the model | all pass | 12 of 12 | `signoff run --only lock,design,bench` |
| Coverage, lines and branches | 90% | passes | `signoff run --only coverage` at `159b71c` |
| Gate-level simulation, synthesized netlist | every run from three random starts and all ones | 12 of 12 runs pass | `signoff run --only gatesim` at `159b71c` (final netlist not built) |
| Mutants caught | 26 of 30, 14 of 20 control | 25 of 30, 17 of 20 control | `signoff run --only bench,mutants` (open) |
| Instances | about 50,000 | 113,242 placed, 116,633 synthesized | `scripts/count_cells.py` (open) |
| Setup slack at SS, placement, ideal clocks | at least -47 ps (milestone) | +204.1 ps worst (clk_core to clk_div4) | `flow/report_timing.tcl` |
| Hold slack at SS, placement, ideal clocks | not negative | +11.4 ps | `flow/report_timing.tcl` |
| SLVT share | at most 32% | 6.6% | `scripts/slvt_share.py` |
| Utilization at the floorplan | 54% | 53.7% (53.0% after placement) | `flow/floorplan.py`, `scripts/utilization.py` |
| Outline | 2:1, long side east-west | 259.2 x 130.7 um die, 257.0 x 128.5 um core | `flow/floorplan.py` |
| Constraints, early sign-off | nothing failing | PARTIAL, nothing failing, both modes | `signoff run --early` on the synthesized and the placed netlist |
| Scan chains | 8, each within one tree | 2 x 1185 (core), 4 x 1731 (div2), 2 x 982 (div4); flush passes | `scripts/scan_flush.sh` on the placed netlist |
| Skew at crossing pairs | at most 80 ps | within 80 ps at SS and FF (study run `trees4`, not in the flow) | `flow/clock_report.tcl` |
| Insertion delay, skew within a clock | 350/420 ps, 80 ps | up to 632 ps, 97 to 174 ps (`trees4`) | `flow/clock_report.tcl` (open) |
| Routing, IR drop, DRC, LVS, power | see the specification | not run | next pass |

Worst setup slack per clock pair at placement (SS, 0.63 V, 100 C, 5% OCV,
uncertainties in, scan flops and clock gates in, ideal clocks):

| Launch | Capture | Worst slack (ps) |
|---|---|---|
| clk_core | clk_core | +205.6 |
| clk_core | clk_div2 | +225.9 |
| clk_core | clk_div4 | +204.1 |
| clk_div2 | clk_core | +422.3 |
| clk_div2 | clk_div2 | +304.8 |
| clk_div4 | clk_core | +627.6 |
| clk_div4 | clk_div4 | +1570.5 |

No path runs between clk_div2 and clk_div4. The worst paths are in
`runs/reports/place_paths_ss.txt`; the placement before the scan chains
(`trial-place`) is in `runs/reports/trial_place_paths_ss.txt`.

### Size

The first synthesis at 31 taps gave 134,661 standard cells (SRAMs apart),
2.7 times the 50,000 planned. Every tap count of the accepted range (23 to
39) stays far above the plan, so `FFE_TAPS` is 23, the nearest. The
decoders (about 31,000 cells each), the quarter-rate gradient bank (about
32,000 with its counters) and the FFE (11,500) make up the size. The figure
stays open: no function is cut to reach it.

| Synthesis | FFE_TAPS | Cells |
|---|---|---|
| all units mapped for speed | 31 | 134,661 |
| all units mapped for speed | 23 | 123,740 |
| half- and quarter-rate units mapped for area at their own period | 23 | 116,633 |

## Open items

Listed in `signoff/pending` with their figures and causes:

- Mutants: 25 of 30 caught against 26. The five survivors change no output
  (each reason is in the pending row), so no test can catch them.
- Instance count: 113,242 against about 50,000 planned (the synthesized
  netlist is within the locked ceiling of 1.5 x 100,000 cells: `signoff run
  --only size` passes).
- Clock trees: the flow's stock tree puts clk_div2 765 ps after clk_core
  (`runs/cts-stock.rst`, `runs/clock-trees.rst`). The project's tree builder
  meets the crossing skew but not insertion or skew within a clock, and is
  not yet in the flow.
- Not yet built: routing, GDS, hand-off views, the full sign-off run in both
  modes, power and IR drop. The RTL is not frozen.
- RTL assertions can fire from a random start before reset acts (seen with
  `+verilator+rand+reset+1` in `anthem_lms_grad`); sign-off's checks run
  without them and are not affected.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
tool on the function checks (lock, design, bench, mutants), the model and
script tests, the flow to global placement, `signoff run --early` on the
placed database, the floorplan check and the scan flush.

| Command | What it does |
|---|---|
| `make ci` | the CI checks above, 36 minutes on 8 threads |
| `scripts/run_bench.sh` | the ten bench runs in Verilator |
| `python3 -m pytest -q model tests` | model and script tests |
| `python3 tests/gen_cases.py` | rewrite the vector files in `tests/cases/` |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make signoff` | everything to the full sign-off run |

The project needs these tools, all found on the build machine: the sign-off
tool `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and
Yosys (read_slang built in), Verilator 5, Python 3.11 with numpy and pytest,
and jq. `.ci/run` installs pytest and jq where they are missing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, verification plan, model guide, design review |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | testbench and the plain-write SRAM model |
| `model/` | bit-true Python model and its tests |
| `tests/` | vector generator, vectors, measure-script tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, synthesis script, hooks, floorplan generator, scan swap, reports |
| `scripts/` | bench runner and the project's own measures |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records and report excerpts |
