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

The design is **not signed off**. The first full pass (issue 3) is complete:
run `full-pass` took the trial netlist through the project's clock trees, a
hold ECO, global and detailed routing, fill and GDS, and the full sign-off
run judged the routed database in both modes at every corner: **SIGNOFF
OPEN**, every failing item in `signoff/pending` (third run, with the
recorded figures matched; the recorded run, before the pending rows, read
SIGNOFF FAIL). Setup is met in both modes at every corner; DRC, LVS, IR
drop, power, equivalence, crossings and gate-level simulation pass. Hold
misses by up to 24.3 ps at a few endpoints, and the scan enable's
11,444 loads hang on one buffer; each failing item stands in
`signoff/pending` with its reason.

The RTL is frozen at `78c26cb` (the last change to `rtl/` and `design.json`);
every layout figure below is built from it. Any later RTL change names its
reason: a report, a review finding or a failing test.

Figures name the run that made them. Runs are listed in `runs/runs.csv`;
`runs/full-pass.rst` records the routed pass and its sign-off, and
`runs/first-pass.rst` the trees and hold work before it, with report
excerpts in `runs/reports/`. The routed database of `full-pass` was built by
the flow of commit `eb4fbd7` (placement and trees from run `first-pass`);
its final stage added `flow/eco_rename.tcl` (`2c3520c`). Commits after
`c0dc495` change the flow for the next pass (scan-enable fanout tree,
port-buffer names, scan_out buffers): they act from the next `make place`
and are not in the routed database. The figures of this README are at the
commit that last changed it.

### Where the pass stands

| Stage | State | Run |
|---|---|---|
| Synthesis, floorplan, placement, scan chains | done | `first-pass` (`make place`) |
| Clock trees as planned | done; crossings within 45 ps, insertion and in-clock skew over the plan at SS | `first-pass` (`make cts`) |
| Setup repair after the tree | done; no setup miss | `first-pass` (`make cts_resume`) |
| Hold ECO, FF then SS, scan inputs, D pins and SRAM inputs | done; 27 SRAM inputs left at FF in the estimate | `full-pass` (`make cts_hold`) |
| Global route | done, no overflow | `full-pass` |
| Detailed route | done, 0 violations after 6 iterations | `full-pass` |
| Fill, final database, names, GDS | done | `full-pass` (`make finish`) |
| Clock report on extracted parasitics, SS and FF | done | `full-pass` (`make clock_report_final`) |
| Scan flush on the final netlist | passes; fails on a broken chain | `full-pass` (`make scan_flush_final`) |
| Full sign-off run, both modes | done: SIGNOFF OPEN (slack, clocks, electrical, mutants pending) | `full-pass` (`signoff run ... -j 15 --record`) |

### Sign-off (run `full-pass`, `signoff run signoff/anthem_mlse.toml -j 15 --record`)

| Check | Result | Figures |
|---|---|---|
| lock, design, bench, coverage, goals | pass | 16 of 16 bench items; 1000 samples per kcycle; latency 1,088 cycles; 98.7% lines, 98.3% branches |
| mutants | open (pending) | 25 of 30 (83.3%, bar 85%); control 17 of 20 |
| gatesim | pass | 24 of 24: synthesized and final netlists |
| size, equiv, rtl, structure, crossings | pass | final proved equal to synthesized (scan_en = 0) |
| placement, macros, grid, routing | pass | 0 router violations, 520,527 um of wire, 1,165,350 vias |
| antenna | N/A | the kit has no antenna rules |
| drc | pass | 0 violations in 73 of 364 windows; 28,686 markers in 15 rules that stock blocks break too are not judged |
| lvs | pass | 7 of 7; SRAMs as black boxes |
| corners, parasitics | pass | every loaded net extracted (after `flow/eco_rename.tcl`) |
| slack | fail (pending) | setup met everywhere; hold misses below |
| clocks | fail (pending) | clock slew 60.2 ps against 60 ps at one pin, TT; port skew 51.5 ps |
| electrical | fail (pending) | slew at the 11,444 SE pins (scan_en on one BUFx2); 8 scan_out ports without a buffer; capacitance passes |
| sdc, constrained, exceptions | pass | 4 exceptions, each with its reason |
| power | pass | 46.8 mW on the workload at TT: SRAMs 22.1, combinational 11.0, sequential 7.3, clock 6.4; leakage 1.2 |
| ir | pass | VDD 0.66%, VSS 0.67% (4.7 mV) against 2%, fed at the 24 M7 pin shapes of each rail |

Worst slack by mode and corner (ps; endpoints that miss hold in brackets):

| Mode | Corner | Setup | Hold |
|---|---|---|---|
| func | SS | +143.7 | -1.8 (1) |
| func | TT | +218.8 | +4.2 |
| func | FF | +249.1 | -24.3 (22) |
| shift | SS | +4629.0 | -13.4 (7) |
| shift | TT | +4702.5 | -5.4 (7) |
| shift | FF | +4737.2 | -24.3 (30) |

Violations by class: setup 0; hold as above; slew 11,444 pins (11,474 at
SS), all on the scan-enable net; capacitance 0; clock slew 1 pin at TT;
DRC 0; antenna not judged (no rules; the flow's check found 0); skew within
a clock over 80 ps at SS for clk_core and clk_div2 (the project's report,
above, which sign-off does not judge). Worst paths:
`runs/reports/full_pass_worst_paths.txt`; every item:
`runs/reports/full_pass_signoff_recorded.txt`.

### Function (sign-off run `full-pass`)

| Target | Required | Measured |
|---|---|---|
| Throughput | 1000 samples per 1000 cycles | 1000 (bench `test=workload`) |
| Latency, last sample to last decision | at most 1,200 cycles, fixed | 1,088 in every block of every run |
| Bench runs against the model | all pass | 16 of 16 items |
| Coverage | 90% of lines and branches | 98.7% of lines, 98.3% of branches (at `65e8e2e`; this run: passes); the eight branches not reached are listed with their reasons in `doc/verification.rst` |
| Mutants | 26 of 30; 14 of 20 in control logic | 25 of 30 (open); 17 of 20 |
| Synthesized size | within the locked ceiling | passes, 116,633 cells |
| Gate-level simulation | synthesized and final netlists, three random starts and all ones | 24 of 24 |
| Equivalence, final against synthesized | proved | 6 of 6, with scan_en = 0 |

### Layout (run `full-pass`)

| Figure | Target | Measured | Source |
|---|---|---|---|
| Die, core | 2:1, long side east-west | 259.2 x 130.7 um die (33,877 um2), 257.0 x 128.5 um core (33,035 um2) | `flow/floorplan.py` |
| Utilization | 54% at the floorplan, at most 65% | 53.7% at the floorplan, 53.0% placed, 58.3% final (19,270 um2 of cells, taps and SRAMs) | `scripts/utilization.py` on `3_5_place_dp.def` and `6_final.def` |
| Instances | about 50,000 | 133,699 final: 133,691 standard cells (38,624 buffers and inverters, 2,464 clock-tree cells, 17,984 hold buffers) and 8 SRAMs; 153,992 taps and fill besides | `scripts/count_cells.py` on `6_final.def` |
| SLVT share | at most 32% | 6.1% of standard cells (final) | `scripts/slvt_share.py` on `6_final.def` |
| Scan | 8 chains, each in one tree | 2 x 1185 (core), 4 x 1731 (div2), 2 x 982 (div4); flush passes on the final netlist, fails with the SI of two flops swapped (536 errors) | `make scan_flush_final`, `tests/scan/swap_scan_inputs.py` |
| Insertion at SS (FF) | 350 ps core, 420 ps divided | core 504/545 ps mean/max (289/323), div2 483/578 (274/361), div4 521/549 (289/306) | `flow/clock_report.tcl` on `6_final.odb` with `6_final.spef` |
| Skew within a clock at SS (FF) | 80 ps | core 89.4 (67.6), div2 119.6 (103.1), div4 77.8 (49.6) ps | same |
| Skew at crossing register pairs | 80 ps | within -44.3 to +31.3 ps at SS, -31.2 to +21.0 ps at FF | same |
| Divided tree offset from clk_core | none planned | div2 -21.2 ps, div4 +16.9 ps at SS | same |
| Global route | no overflow | 0 overflow, 709,333 um, 19.7% of the derated tracks (M2 41%, M3 36%) | ORFS `5_1_grt` |
| Detailed route | no violation | 0 after iteration 6 (24,184 after iteration 0) | ORFS `5_2_route` |

Run time per stage and thread count (`scripts/stage_times.py` on the flow's
logs; the tree build from the logs of the stopped runs):

| Stage | Threads | Minutes |
|---|---|---|
| Synthesis | 8 | 6.3 |
| Floorplan, macros, taps, grid | 8 | 2.6 |
| Global placement (with scan stitch) | 8 | 14.0 |
| Resize and legalization | 8 | 4.3 |
| Clock trees: build, match, source chain | 8 | 11.8 |
| Setup repair after the tree (`make cts_resume`) | 8 | 4.8 |
| Hold ECO, FF and SS | 8 | 4.7 |
| Global route (pin access 8.2, routing 6.5) | 12 | 15.9 |
| Detailed route: routing 174.0, antenna checks about 80 | 12 | 254.0 |
| Fill cells, fill, final report, GDS | 12 allowed, mostly 1 | 11.0 |
| Sign-off run, all checks | 15 | 35 |

The antenna checks of ORFS's detailed-route step stalled on the scan-enable
net and were cut short by a debugger; `runs/full-pass.rst` says how. The kit
has no antenna rules, and the checks only read the database.

![Final layout](doc/images/full_pass_final.png)

Final layout (run `full-pass`, `6_final.odb`, 257.0 x 128.5 um core). Green:
FFE. Magenta: adaptation (`u_lms`). Red: history. Blue: post-filter. Yellow
and cyan: decoders A and B. Dark green: output. The eight SRAMs stand in
pairs, three pairs at the north edge and one at the south.

## Open items

Listed in `signoff/pending` where sign-off has judged them (run `full-pass`):

- Hold: at FF, 22 endpoints in func and 30 in shift miss, worst -24.3 ps,
  nearly all write data of the SRAM `u_hist_x0`, which hangs 61 um from its
  clk_div2 leaf buffer; the hold ECO stops at those pins' setup slack at SS
  less 30 ps. At SS, `rst_n` to the clock source registers misses by
  1.8 ps (func) and up to 13.4 ps (shift). TT passes in func. The fix is a
  leaf of its own for that SRAM and a hold ECO on the routed database.
- Scan enable: its 11,444 SE pins hang on one BUFx2, 594 to 640 ns of slew
  in both modes. The flow now lifts the functional case on `scan_en` before
  repair_design (`flow/hooks/pre_resize.tcl`); the CI placement of this
  commit gives that net 30 loads. It acts at the next `make place`.
- `scan_out`: the eight ports are driven by their AND gates with no buffer.
  `flow/hooks/post_global_place.tcl` buffers them from the next `make place`.
- Clock slew: 60.2 ps against 60 ps at one clock pin at TT.
- Clock trees (DR-5): insertion at SS is 60 to 160 ps over 350/420 ps, and
  skew within clk_core and clk_div2 is 89 and 120 ps at SS against 80 ps.
  Gated branches and the SRAM leaves are not balanced.
- Mutants: 25 of 30 caught against 26. The five survivors change no output
  (each reason is in the pending row), so no test can catch them.
- Instance count: 133,699 final against about 50,000 planned; FFE_TAPS is at
  the bottom of its range (`runs/trial-netlist.rst`).
- Rebuild time: detailed routing took 174 minutes on 12 threads, and ORFS's
  antenna checks after it stalled on the scan-enable net; a rebuild with
  `make signoff` meets that stall until the next placement gives the net
  its fanout tree.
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
| `make route`, `make finish` | global and detailed routing on 12 threads; fill, final database, names without brackets (`flow/eco_rename.tcl`), GDS |
| `make layout_image` | the final layout picture, cells coloured by unit |
| `make clock_report_cts`, `make clock_report_final` | the project's clock report at SS and FF |
| `make scan_flush_final` | the chain flush on the final netlist |
| `make signoff` | everything to the full sign-off run on 15 threads, recorded in `runs/signoff.csv` |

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
