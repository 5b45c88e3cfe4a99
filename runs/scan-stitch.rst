Scan chain stitching and chain flush
====================================

``flow/scan_stitch.tcl`` stitches eight scan chains in the post-global-placement
hook. ``scripts/scan_flush.sh`` shifts a pattern through them on a netlist
written from the placed database. Runs: ``scan-stitch-dev`` on a copy of the
committed flow's ``3_3_place_gp.odb``, and ``scan-stitch-place``, the flow from
a fresh floorplan with the hook (``make ... FLOORPLAN_DIR=build/scan/floorplan
NUM_CORES=8 place``, synthesized netlist of the committed flow). Threads: 8 for
the flow, 2 for the rest, 4 for the early sign-off run.

Chain plan
----------

A flop belongs to the tree whose root gate (``u_gate_core``, ``u_gate_div2``
or ``u_gate_div4``) its clock pin reaches through buffers, inverters and
inferred clock gates. Each tree starts with one chain; each further chain goes
to the tree whose chains are longest. Within a tree, the flops are cut into
slabs of equal count by height, one chain a slab. Each chain is a serpentine
over an even number of bands, so it starts and ends at the west edge, where
the scan ports are.

.. list-table::
   :header-rows: 1

   * - Chain
     - Tree
     - Flops
     - SI wire, Manhattan between cell centres (um)
   * - 0, 1
     - ``clk_core``
     - 1185, 1185
     - 3597.3, 2793.9
   * - 2 to 5
     - ``clk_div2``
     - 1731 each
     - 3948.2, 3406.0, 3103.3, 4436.3
   * - 6, 7
     - ``clk_div4``
     - 982, 982
     - 2344.3, 2213.7

Per tree: 2370 flops (clk_core), 6924 (clk_div2), 1964 (clk_div4); 11,258
stitched in all. Four flops are clocked ahead of the root gates and stay out
of the chains: ``u_clk/core_enable``, ``u_clk/reset_low_seen`` and
``u_clk/source_phase[1:0]``. No flop is clocked through an odd number of
inverters. Both runs gave the same plan. Largest-remainder rounding of the
flop shares (1.68, 4.92, 1.40 chains) would give 2, 5 and 1 chains and a
longest chain of 1964 flops; the plan above gives 1731.

The stitch took 96 s in ``scan-stitch-dev`` while the tree of each flop was
traced separately: every unbuffered root net was read once a flop. With one
trace per clock net it takes 3 s.

First flow attempt
------------------

The first ``scan-stitch-place`` run stopped in global placement, in the hook,
after the stitch::

   [ERROR EST-0104] inconsistent parasitics state
   Error: global_place.tcl, 78 EST-0104

The hook's ``insert_buffer`` on the scan_in ports ran on the parasitics that
the flow had estimated before the odb edits. A session that loads the
committed ``3_3_place_gp.odb`` with the slow Liberty and the floorplan SDC,
estimates parasitics and sources the hook repeats the error in 30 s; with
``estimate_parasitics -placement`` between the stitch and the port buffers it
passes, and buffers 8 ports. The hook now does that.

Placed database
---------------

``scan-stitch-place``: floorplan 1 min 47 s, I/O placement 41 s, global
placement with the hook 7 min 48 s (the hook 29 s, 11 input ports buffered, 8 of them scan_in),
resizing 1 min 46 s, legalization 2 min 27 s; 14 min 47 s for ``make place``.
117,392 instances. Each scan_in port drives a port buffer, and each scan_out
port is driven by its ``scan_chainN_out_gate`` (AND2x2 with scan_en). The
eight tie cells that held scan_out low are gone (165 TIELO remain, against
173 before).

Chain flush
-----------

The bench (``tests/scan/scan_flush_tb.sv``) holds clk_core low, drives
test_mode = 1 and scan_en = 1, clocks tck at 10 ns, and shifts 256 random
bits a chain after the longest chain's length. A chain passes when the bits
come back at scan_out exactly chain-length cycles later, inverted for an odd
length, and when the whole pattern window first matches at that delay. With
scan_en low at the end, scan_out must read 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Simulator and models
     - Build
     - Run
     - Result
   * - ``scan-stitch-dev``
     - dev database
     - Icarus, kit Verilog models, 10 ps on flop outputs
     - 23 s
     - 851 s
     - PASS
   * - ``scan-stitch-dev``
     - dev database
     - Verilator, models from Liberty, C++ at -O1
     - 373 s
     - 0.8 s
     - PASS
   * - ``scan-stitch-dev``, broken
     - dev database, SI of the first and last flop of chain 0 swapped
     - Verilator, C++ at -O0
     - 230 s
     - 0.8 s
     - FAIL: chain 0 returns the pattern after 1 cycle, 410 errors, exit 1
   * - ``scan-stitch-place``
     - ``3_place.odb``
     - Verilator, C++ at -O0
     - 246 s
     - 0.8 s
     - PASS: every chain returns the pattern after its length, 0 errors

The Icarus run used a first version of the bench, whose tck started low and
so took one extra edge before the first bit; its comparison was the same. The
runner uses Verilator: with the kit's Verilog models Icarus needed 14 min for
one flush. Verilator reads no UDP tables, so the cell models come
from the kit's TT Liberty by Yosys ``read_liberty``, which leaves out the
clock gate; ``tests/scan/icg_model.sv`` models it. The runner also stops with
exit 1 on a missing input file (seen with a missing chain plan).

Early sign-off
--------------

``signoff run signoff/anthem_mlse.toml --early`` on the dev database (-j 2,
5 min 20 s) and on ``scan-stitch-place``'s ``3_place.odb`` (-j 4, 4 min 0 s):
both SIGNOFF PARTIAL with lock, placement (taps), sdc (21 items),
constrained (19 items) and exceptions (3 items) passed, nothing failed;
45,956 timed endpoints. In shift mode every input and output has its port
delay against tck, scan_in and scan_out included, and no endpoint is
unconstrained.

Not run
-------

Clock tree, routing and the full sign-off run on the stitched database. Hold
on the new SI paths is left to the repair after the clock tree. Functional
mode on the stitched netlist was not simulated: the stitch changes SI pins,
scan_out drivers and tie cells only, and leaves every D and SE pin as it was.
The runner's time-out path was not exercised.
