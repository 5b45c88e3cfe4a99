# ANTHEM-MLSE

ANTHEM-MLSE is the FFE, post-filter and MLSE equalizer engine of a 100G PAM4
direct-detect DSP, placed 64 times on the chip. It takes one 6-bit sample per
core cycle in blocks of 512 and returns 448 PAM4 decisions per block with a
status record, at a fixed latency. A 23-tap FFE equalizes to a 1+D response,
a two-tap post-filter whitens the noise, two 16-state Viterbi decoders take
alternate sub-blocks, and block LMS adapts the taps at quarter rate. The
level is `anthem_mlse`, one flat ASAP7 block with eight `fakeram7_256x32`
SRAMs, `clk_core` at 1.0625 GHz and two divided clocks.

![Final layout of release 1.4.2](doc/images/release14_final_small.png)

Final layout of releases 1.4 to 1.4.2 (230.0 x 116.1 um die), ECO 2's
database. Red: the 1,983 spare cells of release 1.3 in 48 islands. Yellow:
ECO 1's 72 cells. Cyan: the 66 spares that ECO 2 connects by metal. Units
are uncoloured. Run `release-1.4.2` (`make eco2_layout_image`) drew this
picture again byte for byte from its own rebuilt database.

**State.** The current release is 1.4.2, commit `a531b1e`
([release 1.4.2](doc/release-1.4.2.rst)). It is release 1.4.1's layout with
ECO 3: two RTL mends (the gradient's error ring sized from the tap count,
and the assertions held through a scan shift), whose 23-tap netlist equals
ECO 2's byte for byte, so ECO 3's layout is ECO 2's final database. The
clock report now fails on any missed insertion or skew verdict, and the
hand-off's shift-mode SDC times every scan flop. Run `release-1.4.2` built
everything from a clean clone of `7f74965`: the frozen design reads
**SIGNOFF PASS** (28 checks), ECO 1 **SIGNOFF PASS** (29) and ECO 2
**SIGNOFF PASS** (29). ECO 3's sign-off there failed on its own
configuration (`frozen.start` was the final layout itself); `a531b1e`
gives ECO 3 ECO 2's `[frozen]` and goals and changes no other input, and
ECO 3's sign-off at `a531b1e` on the same databases reads **SIGNOFF PASS** (29 checks).
`make -j2 handoff` at `a531b1e`, from ECO 2's database with ECO 3's sign-off, passes every check; its LEF equals the interface record byte for byte. **Release 1.4.2 is signed off: the frozen design, ECO 1, ECO 2 and ECO 3 read SIGNOFF PASS.**
The cell-count measure fails (listed miss). Earlier releases' figures are in
their notes: [1.0](doc/release-1.0.rst), [1.1 and 1.1.1](doc/release-1.1.rst),
[1.2](doc/release-1.2.rst), [1.3](doc/release-1.3.rst),
[1.4](doc/release-1.4.rst), [1.4.1](doc/release-1.4.1.rst).

## Targets and results

Each figure is of ECO 3's sign-off on ECO 2's final database
(`anthem_mlse_eco3`) in run `release-1.4.2` unless its row says otherwise.
The databases were built at `7f74965`; ECO 3's sign-off ran at `a531b1e`.

| Target | Required | Release 1.4.2 | Run, commit | Check |
|---|---|---|---|---|
| Clocks | `clk_core` 1.0625 GHz; two divided clocks timed with it as one system, no groups or false paths | period 941.2 ps; 4 exceptions, each with its reason, 0 excepted endpoints | `release-1.4.2`, `a531b1e` | sign-off `clocks`, `sdc`, `exceptions` |
| Throughput; latency, last sample to last decision | one sample per core cycle; at most 1,200 core cycles, fixed | 1,000 samples per 1,000 cycles; 1,088 in every block, on the RTL and both netlists | `release-1.4.2`, `a531b1e` | sign-off `bench`, `gatesim` |
| Setup, func and shift | met at SS with 5% OCV; uncertainty 30, 50, 80 ps | func SS +123.1 ps (TT +209.7, FF +257.9); shift SS +4,602.2 ps at an output, +4,615.0 ps inside | `release-1.4.2`, `a531b1e` | sign-off `slack`; `make eco2_timing` |
| Hold, func and shift | met at SS and FF; uncertainty 10 ps | SS +30.8, TT +15.7, FF +5.1 ps in both modes | `release-1.4.2`, `a531b1e` | sign-off `slack` |
| Insertion, skew | insertion at most 350 ps (`clk_core`), 420 ps (divided); skew at most 80 ps in each clock and at every crossing pair | at SS latest sink 327.7, 373.4, 345.9 ps; skew 52.0, 61.7, 52.2 ps; pairs -36.4 to +58.1 ps (FF -23.1 to +33.7); every verdict ok at SS, TT and FF | `release-1.4.2`, `7f74965` | `make eco2_clock_report`, which fails on a miss (`runs/reports/release142_eco2_clocks.txt`) |
| SLVT share | at most 32% of cells | 8.4% of the frozen final database's cells | `release-1.4.2`, `7f74965` | `scripts/slvt_share.py` |
| Outline | 2:1, long side east-west; die at most 34,000 um2 (locked) and 27,000 um2 (goal) | 230.04 x 116.10 um, 26,708 um2, kept by every ECO | `release-1.4.2`, `a531b1e` | sign-off `goals`, `frozen` |
| Utilization | 54% at the floorplan | 53.6% at the floorplan, 54.3% placed (spares in) | `release-1.4.2`, `7f74965` | `scripts/check_floorplan.py` |
| Routing; slew, capacitance | M1 to M7; the library's limits | 381,470 um of wire, 0 violations, 0 opens; worst slew 285.5 ps of 320 | `release-1.4.2`, `a531b1e` | sign-off `routing`, `electrical` |
| Static IR drop; power | at most 2% per rail; reported | 0.542% on VSS, 0.564% on VDD; 42.61 mW on the workload at TT; spare cells 72 uW under a default activity | `release-1.4.2`, `a531b1e` | sign-off `ir`, `power`; `make spare_report` |
| DRC, LVS | no class of error beyond a stock block's | DRC 3 of 3 items on 58 of 288 windows; LVS 7 of 7 | `release-1.4.2`, `a531b1e` | sign-off `drc`, `lvs` |
| Function; layout against netlist and RTL | the specification with ECO 1, ECO 2 and ECO 3 | bench 16 of 16 items on ECO 3's copy; design 14 of 14 and bench 5 of 5 at 39 and at 33 taps; `equiv` proves 11,308 of 11,308 registers with the spare cells in `files.synth`; `rtl` 11,606 of 11,662 proved, 0 differences in 64 random runs; `gatesim` 24 of 24 | `release-1.4.2`, `a531b1e` | sign-off `bench`, `equiv`, `rtl`; `make eco3_taps` |
| ECO 3's netlist at 23 taps | no synthesized cell changes | ECO 3's and ECO 2's `1_2_yosys.v` byte-identical (SHA-256 `3386fa53...`) | `release-1.4.2`, `7f74965` | `make eco3_netlist_same` (its bad case, `eco3_netlist_same_bad`, at `d097ebe`) |
| ECO 3's cases on ECO 2's RTL | they fail there | `taps39` and `taps33` stop on `ring_no_overwrite`, `scan_shift` on `u_hist.fifo_no_underflow`; without assertions `taps39` has 304 mismatches | CI rehearsal, `7f74965` (119 s) | `make eco3_on_eco2`, `eco3_on_eco2_bad` |
| E3's cases on ECO 1's RTL | they fail there, only where E3 changes the outputs | `reset` 336 and `lms_converge` 808 differing cycles fail; every run passes with vectors made without E3 | CI rehearsal, `0b5ff4e` | `make eco2_on_eco1` |
| Coverage, mutants | 90% of lines and branches; 85% of mutants, 70% in control | 98.8%, 98.5%; 27 of 30, 17 of 20 (the six survivors of ECO 2, numbered 0, 5, 11, 93, 96 and 108) | `release-1.4.2`, `a531b1e` | sign-off `coverage`, `mutants` |
| Scan; four-state reset | every chain flushes; no control output unknown after reset | 8 of 8 chains, 1,992 cycles, 0 errors; func and shift pass after 8 reset cycles (frozen final database), func after 4 (ECO 2's) | `release-1.4.2`, `7f74965` | `make eco2_scan_flush`, `reset_x_final`, `eco2_reset_x` |
| Spare cells | derived from the design's fixes; placed, tied, findable | 1,983 in 48 islands; ECO 2 uses 61 gates and 5 flops within 30.56 um | `release-1.4.2`, `7f74965` | `make check_floorplan`, `spare_report`; `build/eco2/synth/spares.txt` |
| ECO 2 bounds (metal only), which ECO 3 keeps | 0 cells added, removed, moved, resized; at most 200 nets rerouted; base layers, ports, pins, outline, trees kept | 0, 0, 0, 0, 160; `frozen` 6 of 6; layers M1 to M7 and V1 to V6 changed | `release-1.4.2`, `a531b1e` | sign-off `goals`, `frozen`; `eco/gds_layers.py` |
| Cell count | about 50,000 instances | 80,834 standard cells and 8 SRAMs final, 2,004 of them on the spares line; 76,376 placed instances of the frozen design fail the measure | `release-1.4.2`, `7f74965` | `scripts/count_cells.py` (listed miss) |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes | every check passed: ports, pins and outline of the LEF in the netlist, Liberty and GDS; LEF equal to the interface record; 11,315 of 11,315 registers with a rising clock in each of the four SDC files; model port slacks within +6.7 ps (SS) and +1.9 ps (FF) of flat timing (`runs/reports/release142_handoff.txt`) | `release-1.4.2`, `a531b1e` | `make -j2 handoff` |

## Closed and open

Closed in release 1.4.2 (run `release-1.4.2` unless a line says otherwise):

- The gradient's error ring at 33 to 39 taps: ECO 3 sizes it from the tap
  count (microarchitecture, ECO 3). `make eco3_taps` runs the design at 39
  and at 33 taps against the model; on ECO 2's RTL those runs stop on
  `ring_no_overwrite` (`make eco3_on_eco2`).
- Assertions in a scan shift: held from `test_mode` 1 to the first reset
  after it (ECO 3). Run `scan_shift` shifts with them on, then resets and
  checks five blocks; on ECO 2's RTL it stops on `fifo_no_underflow`.
- The clock report fails on a miss of insertion, skew within a clock or skew
  at a crossing pair; `make clock_report_bad` shows it failing on two small
  cases. On this release's databases it passed at SS, TT and FF (CTS and
  final of the frozen design, ECO 1's and ECO 2's final databases).
- The hand-off's shift SDC: written from the flow's view of shift mode; the
  SDC check counts registers with a rising clock and fails on any without
  one (the old file: 0 of 2 on the case of `tests/cases/handoff`). The four SDC files of this release's hand-off give every one of its 11,315 registers a rising clock.
- ECO 2's sign-off: **SIGNOFF PASS**, for the first time (run `release-1.4`
  read SIGNOFF OPEN on `equiv`; run `release-1.4.1` did not reach it).
- Documents: `err_threshold` 12 to flag a noisy channel (run
  `err-threshold`), the writes that a reset clears, a second reset, the word
  that ends a packet inside a block, and the model notes' two false lines.
- E2R-9 to E2R-11: their figures from ECO 2's stage of this run are in the
  run record (`runs/release-1.4.2.rst`); setup through the 40 nets that gain
  pins is +202.81 ps at worst.

Open:

- The cell count, 1.6 times the plan, within the requirements' architecture
  (`signoff/pending`, `cell_count`); the spare cells are a line of their own
  and serve no function until used; whether the requirements accept them is
  not decided (SP-10; the specification, Spare cells, gives why they stay
  and their cost).
- E2R-8: no repair step for a hold miss in a metal-only stage. E2R-9:
  `rst_core_n` is still tapped at the root of the core reset's buffering.
- Six mutants survive (3 of 30, 3 of 20 in control); the verification plan
  (Mutants) gives why no case at the ports catches them. Two hand-planted
  faults of E3 change no east output (microarchitecture, ECO 2, What shows
  the function).
- ECO 3's runs: the tap runs count in neither coverage nor mutants;
  `scan_shift` is in neither sign-off's bench check nor `gatesim`, so no
  netlist has been simulated through a scan shift by the bench.
- The interface specification's row "A packet word inside a block" still
  lacks the words "that word is taken as usual", which the specification
  (Framing) now has; ECO 1's and ECO 2's documentation patches hold that
  row as context.
- Each point of the `err_threshold` table is 8 blocks; no bench run sets
  `err_threshold` to 12.
- Release 1.2's `make signoff` stops on today's lock at its `early` step
  (`tb/anthem_reset_x_tb.sv` is older than the lock); its frozen database
  and LEF build (run `release-1.2-rebuild`).
- Hold at FF is +5.1 ps, at the repair margin. The first block after the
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
on a clean clone of `7f74965` with an empty HOME (`env -i`) passed in
3,922 s, at `nice 19` beside run `release-1.4.2`'s flow, so its times are
long; the requirements aim at 20 minutes:

| CI step | s |
|---|---|
| sign-off's lock, design, bench, mutants and coverage checks | 207 |
| `make eco_function`, `eco_test`, `eco_margins`, `eco_frozen_rtl`, `eco_frozen_bench`: ECO 1's patched copy | 342, 231, 8, 40, 11 |
| `make eco2_function`, `eco2_test`, `eco2_on_eco1`: ECO 2's patched copy, and its bench on ECO 1's RTL, which fails exactly where E3 changes the outputs | 444, 263, 22 |
| `make eco3_function`, `eco3_taps`, `eco3_test`: ECO 3's patched copy, its runs at 39 and 33 taps, its tests | 464, 28, 251 |
| `make eco3_on_eco2`, `eco3_on_eco2_bad`: ECO 3's bench on ECO 2's RTL, where its three runs must fail, and the same judge on ECO 3's RTL in its place, where it must fail | 119, 119 |
| `make test`, `reset_x_rtl`, `reset_x_bad`: model and script tests; four-state reset of the RTL and its bad-input case | 161, 3, 3 |
| `make handoff_interface_bad`: the hand-off LEF's interface check on a copy of the interface record with one pin moved (`doc/interface`) | 0 |
| `make clock_report_bad`: the clock report on three small placed cases at SS (`tests/cases/clock_report`), one within every limit and two that miss | 21 |
| `make place`: synthesis, floorplan and global placement with the spares | 769 |
| `make early`, `check_floorplan`, `check_floorplan_spares_bad`, `spare_report_bad`, `scan_flush` on the placed database | 125, 26, 26, 120, 117 |

| Command | What it does |
|---|---|
| `make signoff` | the tool check, tests and RTL four-state runs; synthesis to GDS with the spares and the routed hold and slew ECO; the project's reports and measures; the recorded sign-off run; then `make eco_signoff`, `eco2_signoff` and `eco3_signoff`. It ends with an error when a measure fails (the cell count does) |
| `make eco_stage`, `eco_signoff` | ECO 1 (`eco/0*.patch` on a copy in `build/eco1/src`) on the frozen final database into `build/eco1/final`; its sign-off run and reports |
| `make eco2_stage`, `eco2_signoff` | ECO 2 (`eco/eco2/0*.patch` after ECO 1's, in `build/eco2/src`), metal only, on ECO 1's final database into `build/eco2/final`; its sign-off run and reports |
| `make eco3_signoff` | ECO 3 (`eco/eco3/0*.patch` after ECO 2's, in `build/eco3/src`): the byte-for-byte netlist check against ECO 2's, the runs at 39 and 33 taps, and ECO 3's recorded sign-off run on ECO 2's final database |
| `make -j2 handoff` | the hand-off views of ECO 2's database with ECO 3's sign-off run and their checks into `build/handoff` (integration notes, Hand-off views), the LEF against the interface record in `doc/interface`, the SDC files' registers with a rising clock in each mode |
| `make place`, `cts`, `route`, `finish` | the flow's stages, each with its database under `build/flow` |
| `make clock_report_final`, `scan_flush_final`, `reset_x_final`, `spare_report`, `layout_image` | the project's clock report, chain flush, four-state run, spare report and layout pictures of the final database; the clock report (also `clock_report_cts`, `eco_clock_report`, `eco2_clock_report`) fails when insertion, skew within a clock or skew at a crossing register pair misses its limit at SS, TT or FF |

Thread counts are pinned: the flow on 8, routing and the routed ECO's repair
on 12, sign-off on 15, the ECO stages on 4 with their routing on 8. To
rebuild a release, clone the repository, check out its commit, link
`build/` to an empty folder and run `make signoff`, then `make -j2
handoff`. Release 1.4.2 is `a531b1e`: run `release-1.4.2` ran those targets
with independent ones side by side (`runs/release-1.4.2/release.sh` at
`7f74965`, 3 h 21 min to the end of the hand-off; `part2.sh` at `a531b1e`
for ECO 3's sign-off and the hand-off). Releases 1.3 and 1.4 are `c6d0a47`
(196 min 20 s for the whole `make signoff` in run `release-1.4`), release
1.4.1 `bb55089`. Release 1.2 is `60ca7ac` (2 h 7 min to ECO 1's verdict in
run `release-1.2`; check out `6f1b954` before `make -j2 handoff`). Release
1.1's database is built by `24d23b5` and `98f5e96`, release 1.0 by `08ec34c`
(their release notes).
