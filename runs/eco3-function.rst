Run eco3-function: ECO 3's function side at d097ebe
===================================================

ECO 3 (release 1.4.2) mends two faults of release 1.4's RTL
(microarchitecture, ECO 3). This record gives how each fault showed, and the
function runs of branch ``eco3-function`` at ``d097ebe``: one ``make`` target
after another in the branch's worktree, with its build folder a link to an
empty folder under ``/var/cache``, on at most 4 threads beside a flow run of
another branch. Sign-off is signoff 1.6d, Verilator 5.046. The layout part
of ECO 3 (``eco/eco3_stage.mk``) had not run.

The two faults
--------------

Error ring. The specification accepts ``FFE_TAPS`` odd from 23 to 39, and
``anthem_lms_front`` kept the gradient steps' errors in four entries with
2-bit pointers, whatever the tap count. An error is written at step
16 + C + 4k and read at 16 + 2C + 4k, so floor(C/4) older entries are
unread at each write: two at C = 11 (23 taps), where the ring's comment and
item L5 of the area plan were written. At C = 17 to 19 (35 to 39 taps) the
write of step 16 + C + 4(k+4) overwrote entry k three steps before its read.
At C = 16 (33 taps) write and read of one entry fell on one edge: the data
survived and ``ring_no_overwrite`` counted four entries in use and fired.
Blocks 0 to 3 matched the model and block 4, the first that uses an applied
update, differed. The bench builds the design at 23 taps only, and no run
had another count, so no run showed it.

Assertions in a scan shift. Each unit's assertions were held only until
the first reset (``!rst_n || !reset_seen``). A shift clocks every register
from ``tck`` with every clock gate open, so the schedule they check does not
hold, and an RTL simulation of the shift stopped on the first assertion that
the scrambled state broke. The bench's ``test_mode`` run clocks the design
from ``tck`` with ``scan_en`` at 0, where the schedule holds, and no run
shifted.

What ECO 2's RTL does with ECO 3's cases
----------------------------------------

``make eco3_on_eco2`` (119 s; ``build/eco3/on_eco2``), the ECO 3 copy's
bench and vectors on ECO 2's RTL (``build/eco2/src/rtl``):

.. code-block:: text

   eco2  t39            test=taps39,ffe_taps=39    FAIL    anthem_tb.dut.u_design.u_lms.u_front.ring_no_overwrite
   eco2  t33            test=taps33,ffe_taps=33    FAIL    anthem_tb.dut.u_design.u_lms.u_front.ring_no_overwrite
   eco2  t23            test=scan_shift            FAIL    anthem_tb.dut.u_hist.fifo_no_underflow
   eco2  t39_no_assert  test=taps39,ffe_taps=39    FAIL    BENCH FAIL: 304 mismatches, 0 check errors, 0 vector errors; first mismatch in cycle 3259, block 4's first decision in cycle 3237
   eco2  t33_no_assert  test=taps33,ffe_taps=33    PASS    -
   eco2  t23_no_assert  test=scan_shift            PASS    -

The twelve runs of ``design.json`` pass there. ``ring_no_overwrite`` fired
at 1,156 ns (cycle 1,228) at 39 taps and at 1,151 ns at 33 taps;
``fifo_no_underflow`` at 6,003 ns, about 540 ``tck`` edges after the shift
began before cycle 644. The first mismatch at 39 taps is block 4's decision
22 (expected 2, seen 3).

A sweep outside make, before ``d097ebe`` on the same RTL patch, not repeated:
``tests/gen_cases.py``'s ``taps_run`` traffic at every odd tap count from
23 to 39 (seeds 5023 to 5039), with the model's expected outputs at that
count, built with and without assertions (6 min 26 s):

.. code-block:: text

   ECO 2's RTL  23 to 31 taps   pass, with and without assertions
                33 taps         ring_no_overwrite fires; passes without assertions
                35, 37, 39      ring_no_overwrite fires; 270, 183, 206 mismatches without
   ECO 3's RTL  23 to 39 taps   all 18 builds pass

Runs at d097ebe
---------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - s
   * - ``make eco3_test``
     - 374 passed
     - 181
   * - ``make eco3_function``
     - lock 2 of 2, design 14 of 14, bench 16 of 16, coverage 1,397 of
       1,414 lines and 509 of 517 branches, mutants 27 of 30 and 17 of 20
       in control (survivors 0, 5, 11, 93, 96, 108); SIGNOFF PARTIAL, as
       ``--only`` gives
     - 466
   * - ``make eco3_taps``
     - ``anthem_mlse_eco3_taps39`` and ``_taps33``: design 14 of 14, bench 5
       of 5 each
     - 22
   * - ``make eco3_on_eco2``
     - ECO3 ON ECO2 PASS; on ECO 3's RTL all fifteen runs pass and the
       reset_seen probe finds 13 of 13 units armed again after the shift
     - 119
   * - ``make eco3_on_eco2_bad``
     - the check fails with 4 problems with ECO 3's RTL in the place of
       ECO 2's, as it must
     - 126
   * - ``make eco3_netlist_same``
     - ECO 2's and ECO 3's ``1_2_yosys.v`` byte-identical, SHA-256
       ``3386fa5350ab884d47eecb820864cfba8e5fe9a32a03975df9c169e226409975``
       (``NUM_CORES=4``; an earlier synthesis of ECO 2's copy with
       ``NUM_CORES=2`` gave the same file)
     - 318
   * - ``make eco3_netlist_same_bad``
     - the comparison fails on a copy with one line added at the top of
       ``anthem_lms_front.sv``, as it must
     - 161
   * - ``make test``
     - 279 passed
     - 135
