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


## State

The design is **not signed off**. It is in its first full pass (issue 3),
which takes the trial netlist through the project's clock trees, a hold ECO,
global and detailed routing, fill and GDS to the full sign-off run in both
modes. The pass has reached detailed routing; nothing after that is
measured yet. The RTL is frozen at `78c26cb` (the last change to `rtl/` and
`design.json`); every layout figure below is built from it. Any later RTL
change names its reason: a report, a review finding or a failing test.

Figures name the run that made them. Runs are listed in `runs/runs.csv`;
`runs/first-pass.rst` records the first full pass, stage by stage, with
report excerpts in `runs/reports/`. The flow and constraints of the pass are
those of commit `5969baf` and later (hooks and scripts named below); the
figures of this README are at the commit that last changed it.

### Where the pass stands

| Stage | State | Run |
|---|---|---|
| Synthesis, floorplan, placement, scan chains | done, as for the trial netlist | `first-pass` (`make place`) |
| Clock trees as planned | done; crossings within 45 ps, insertion and in-clock skew over the plan at SS | `first-pass` (`make cts`, trees of `cts-try3`) |
| Setup repair after the tree | done; no setup miss | `make cts_resume` |
| Hold ECO, FF then SS | done for scan inputs; 166 (SS) and 492 (FF) other endpoints left | `make cts_hold` |
| Global route | done, no overflow | `first-pass` (`make route`) |
| Detailed route, fill, GDS | running at this commit | `first-pass` (`make route`, `make finish`) |
| Full sign-off run, both modes | not yet run on a routed database | `make signoff` |

### Function (`signoff run --only lock,design,bench,coverage,mutants,size -j 3` at `65e8e2e`)

| Target | Required | Measured |
|---|---|---|
| Throughput | 1000 samples per 1000 cycles | 1000 (bench `test=workload`) |
| Latency, last sample to last decision | at most 1,200 cycles, fixed | 1,088 in every block of every run |
| Bench runs against the model | all pass | 12 of 12 |
| Coverage | 90% of lines and branches | 98.7% of lines, 98.3% of branches; the eight branches not reached are listed with their reasons in `doc/verification.rst` |
| Mutants | 26 of 30; 14 of 20 in control logic | 25 of 30 (open); 17 of 20 |
| Synthesized size | within the locked ceiling | passes, 116,633 cells |
| Gate-level simulation | synthesized and final netlists | synthesized: 12 of 12 at `159b71c`; final: not yet built |

### Layout (run `first-pass`)

| Figure | Target | Measured | Source |
|---|---|---|---|
| Die, core | 2:1, long side east-west | 259.2 x 130.7 um die, 257.0 x 128.5 um core | `flow/floorplan.py` |
| Utilization | 54% at the floorplan | 53.7% at the floorplan, 53.0% placed | `flow/floorplan.py`, `scripts/utilization.py` |
| Instances | about 50,000 | 113,242 placed; 130,906 after the trees and the hold ECO (2,464 clock-tree cells, 15,191 hold buffers), and 4,150 taps | `scripts/count_cells.py`; odb count on `5_1_grt.odb` |
| SLVT share | at most 32% | 6.6% placed (the ECO's buffers are LVT) | `scripts/slvt_share.py` |
| Scan | 8 chains, each in one tree | 2 x 1185 (core), 4 x 1731 (div2), 2 x 982 (div4); flush passes on the placed netlist | `make scan_flush` |
| Insertion at SS (FF) | 350 ps core, 420 ps divided | core 547/580 ps mean/max (313/340), div2 529/632 (300/391), div4 558/591 (306/326) | `flow/clock_report.tcl` on the trees, placement estimate |
| Skew within a clock at SS (FF) | 80 ps | core 87.8 (63.3), div2 127.8 (108.4), div4 89.5 (54.3) ps | same |
| Skew at crossing register pairs | 80 ps | within -44.7 to +36.1 ps at SS, -39.0 to +28.4 ps at FF | same |
| Divided tree offset from clk_core | none planned | div2 -18.0 ps, div4 +10.2 ps at SS | same |
| Setup after the tree and the ECO | not negative | +144.0 ps at SS, +234.7 ps at FF (placement estimate) | `flow/eco_hold.tcl` sessions |
| Hold after the ECO | not negative | scan inputs: none below 0; others: -75.6 ps (166 endpoints) at SS, -94.2 ps (492) at FF; worst on SRAM write data of `u_hist_x0` | `flow/hold_report.tcl`, `runs/reports/first_cts_hold_after_eco.txt` |
| Global route | no overflow | 0 overflow, 682,236 um, 18.8% of the derated tracks (M2 40%, M3 35%) | ORFS `5_1_grt` |
| Routing DRC, antenna, GDS, power, IR drop, sign-off slack | see the specification | not yet measured | |

Run time per stage, 8 threads unless named (`scripts/stage_times.py` on the
flow's logs, and the logs of the stopped runs for the tree build):

| Stage | Minutes |
|---|---|
| Synthesis | 6.3 |
| Floorplan, macros, taps, grid | 2.6 |
| Global placement (with scan stitch) | 14.0 |
| Resize and legalization | 4.3 |
| Clock trees: build, match, source chain | 11.8 |
| Setup repair after the tree (`make cts_resume`) | 4.8 |
| Hold ECO, FF and SS | 5.9 |
| Global route, 12 threads (pin access 10.1, routing 5.6) | 17.3 |

![Placement after the clock trees and the hold ECO](doc/images/first_pass_cts.png)

Placement after the clock trees and the hold ECO (run `first-pass`,
`5_1_grt.odb`, 257.0 x 128.5 um core). Green: FFE. Magenta: adaptation
(`u_lms`). Red: history. Blue: post-filter. Yellow and cyan: decoders A and
B. Dark green: output. The eight SRAMs stand in pairs at the north and south
edges.

## Open items

Listed in `signoff/pending` where sign-off has judged them:

- Mutants: 25 of 30 caught against 26. The five survivors change no output
  (each reason is in the pending row), so no test can catch them.
- Instance count: 130,906 after the trees and the hold ECO against about
  50,000 planned; FFE_TAPS is at the bottom of its range (`runs/trial-netlist.rst`).
- Clock trees (DR-5): insertion at SS is 130 to 210 ps over 350/420 ps, and
  skew within each clock is 88 to 128 ps at SS against 80 ps. Gated branches
  and the SRAM leaves are not balanced; the SRAM `u_hist_x0` hangs 61 um
  from its leaf buffer.
- Hold: in `first-pass`, after the ECO, 166 endpoints at SS and 492 at FF
  miss hold in the placement estimate, mostly SRAM inputs and the west port
  registers; that ECO treated scan inputs only. OpenROAD's own hold repair
  did not end on this design (`runs/first-pass.rst`). The ECO now also
  takes D pins and SRAM inputs within their setup slack at SS; on the same
  trees it left 27 SRAM inputs of `u_hist_x0` at FF (worst -20.0 ps) and
  none at SS (trial, `runs/reports/first_eco_hold_guarded_trial.txt`). It is
  in `make cts` from this commit on, not in the routed database.
- Detailed routing, fill, GDS, the full sign-off run in both modes, power,
  IR drop, gate-level simulation and the scan flush on the final netlist:
  not yet done at this commit.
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
| `make cts` | clock trees (`flow/clock_trees.tcl`), setup repair, hold ECO at FF and SS |
| `make cts_resume` | the repair after the tree again, from the kept trees |
| `make route`, `make finish` | global and detailed routing on 12 threads; fill, final database, GDS |
| `make clock_report_cts`, `make clock_report_final` | the project's clock report at SS and FF |
| `make scan_flush_final` | the chain flush on the final netlist |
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
