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

The design is **not signed off**. It is in its first full pass (issue 3):
the trial netlist taken through the project's clock trees, a hold ECO,
global and detailed routing, fill and GDS, and the full sign-off run in both
modes. The RTL is frozen at `78c26cb` (the last change to `rtl/` and
`design.json`); every layout figure below is built from it. Any later RTL
change names its reason: a report, a review finding or a failing test.

Figures name the run that made them. Runs are listed in `runs/runs.csv`;
`runs/first-pass.rst` records the first full pass, stage by stage, with
report excerpts in `runs/reports/`. The flow and constraints of the pass are
those of commit `5969baf` and later (hooks and scripts named below); the
figures of this README are at the commit that last changed it.

@FIGURES@

## Open items

@OPEN@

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
